// ============================================================================
// transition.cpp
// Launch and capture frames for transition faults
// ============================================================================

#include "atpg.h"

#include <algorithm>
#include <functional>
#include <set>

// ============================================================================
// Two frames
// ============================================================================

// The capture frame keeps the signal numbers of the single frame, so that
// fault sites and expected values stay where they are. The launch frame is
// a copy of every gate on new signals; the ports and the clock selects are
// shared, since they hold over both pulses. Each flop's capture frame state
// is its launch frame next state.
void unroll(const Model &single, const std::string &clock, Model &two) {
    int root = -1;
    for (size_t r = 0; r < single.clock_roots.size(); r++)
        if (single.clock_roots[r] == clock && !single.root_pulse[r]) root = static_cast<int>(r);
    if (root < 0) fail("launch clock " + clock + " is no clock port");

    two = single;
    two.launch_root = root;
    std::vector<int> first(single.signal_count, -1);
    for (int id : single.inputs) first[id] = id;
    for (int s : single.root_select) first[s] = s;
    for (const Gate &gate : single.gates)
        if (gate.instance < 0 && gate.in.empty()) first[gate.out] = gate.out;
    for (const Flop &flop : single.flops)
        first[flop.state] = two.add_signal("launch " + single.signal_names[flop.state]);
    for (const Gate &gate : single.gates)
        if (first[gate.out] < 0) first[gate.out] = two.add_signal("launch " + single.signal_names[gate.out]);

    // Launch frame, state links, capture frame
    std::vector<Gate> gates;
    for (const Gate &gate : single.gates) {
        if (first[gate.out] == gate.out) continue;
        Gate copy = gate;
        copy.out = first[gate.out];
        for (int &id : copy.in) {
            if (first[id] < 0) fail("launch frame signal " + single.signal_names[id] + " has no copy");
            id = first[id];
        }
        copy.launch = true;
        gates.push_back(std::move(copy));
    }
    two.owned_codes.push_back({{Term::Var, 0}});
    const Code *buffer = &two.owned_codes.back();
    for (const Flop &flop : single.flops) {
        Gate link;
        link.out = flop.state;
        link.in = {first[flop.next]};
        link.code = buffer;
        link.instance = -1;
        link.pin = {-1};
        gates.push_back(std::move(link));
    }
    for (const Gate &gate : single.gates) gates.push_back(gate);

    // Levels
    std::vector<int> level_of(two.signal_count, -1);
    for (Gate &gate : gates) {
        int level = 0;
        for (int id : gate.in) level = std::max(level, level_of[id] + 1);
        gate.level = level;
        level_of[gate.out] = level;
    }
    std::stable_sort(gates.begin(), gates.end(), [](const Gate &a, const Gate &b) { return a.level < b.level; });
    two.gates = std::move(gates);
    two.driver.assign(two.signal_count, -1);
    two.fanout.assign(two.signal_count, {});
    for (size_t g = 0; g < two.gates.size(); g++) {
        if (two.driver[two.gates[g].out] >= 0) fail("signal " + two.signal_names[two.gates[g].out] + " has two drivers");
        two.driver[two.gates[g].out] = static_cast<int>(g);
        for (int id : two.gates[g].in) two.fanout[id].push_back(static_cast<int>(g));
    }

    // Sources, unknowns and observation
    for (Flop &flop : two.flops) flop.state = first[flop.state];
    two.sources = two.inputs;
    for (const Flop &flop : two.flops)
        if (flop.chain >= 0) two.sources.push_back(flop.state);
    for (int s : two.root_select) two.sources.push_back(s);
    two.source_index.assign(two.signal_count, -1);
    for (size_t s = 0; s < two.sources.size(); s++) two.source_index[two.sources[s]] = static_cast<int>(s);
    two.may_be_unknown.assign(two.signal_count, false);
    for (const Flop &flop : two.flops)
        if (flop.chain < 0) two.may_be_unknown[flop.state] = true;
    for (const Gate &gate : two.gates) {
        bool unknown = false;
        for (const Term &term : *gate.code)
            if (term.op == Term::Unknown) unknown = true;
        for (int id : gate.in) unknown = unknown || two.may_be_unknown[id];
        two.may_be_unknown[gate.out] = unknown;
    }
    // Outputs are not strobed between the pulses or after them.
    two.observed.assign(two.signal_count, false);
    for (const Flop &flop : two.flops)
        if (flop.chain >= 0) two.observed[flop.next] = true;
    two.launch_signal = first;
    two.launch_signal.resize(two.signal_count, -1);
}

// ============================================================================
// Classes before generation
// ============================================================================

namespace {

bool definite(const Value &v, int value) {
    return value ? (v.one & 1) != 0 : (v.zero & 1) != 0;
}

}  // namespace

void classify_transition(const Model &single, const FaultList &single_list, const Structure &structure,
                         const Model &two, FaultList &list, TransitionFigures &figures) {
    const Netlist &net = *two.netlist;
    const Library &lib = *two.library;
    int signals = two.signal_count;
    int root = two.launch_root;

    // A scan path site that also feeds logic is a launch site like any
    // other. Only those that reach scan inputs alone stay on the scan path.
    std::vector<bool> link(net.instances.size(), false);
    for (int i : single.link_cells) link[i] = true;
    std::vector<int> functional(net.net_names.size(), -1);
    std::function<bool(int)> feeds_logic = [&](int id) -> bool {
        if (functional[id] >= 0) return functional[id];
        functional[id] = 0;
        bool found = single.net_port_loads[id] > 0 && !single.scan_out_net[id];
        for (auto [instance, pin] : single.net_loads[id]) {
            const CellType &cell = lib.cells[net.instances[instance].type];
            if (cell.kind == Kind::Flop && pin == cell.scan_in_pin) continue;
            if (link[instance]) {
                for (size_t p = 0; p < cell.pins.size(); p++)
                    if (cell.output[p] && net.instances[instance].nets[p] >= 0)
                        found = found || feeds_logic(net.instances[instance].nets[p]);
                continue;
            }
            found = true;
        }
        functional[id] = found;
        return found;
    };
    auto scan_only = [&](const Fault &fault) {
        const Instance &inst = net.instances[fault.instance];
        const CellType &cell = lib.cells[inst.type];
        if (cell.kind == Kind::Flop && fault.pin == cell.scan_in_pin) return true;
        int id = inst.nets[fault.pin];
        if (cell.output[fault.pin]) return id < 0 || !feeds_logic(id);
        for (size_t p = 0; p < cell.pins.size(); p++)
            if (cell.output[p] && inst.nets[p] >= 0 && feeds_logic(inst.nets[p])) return false;
        return true;
    };

    // Classes that carry over from the single frame
    std::set<int> clock_heads(structure.clock_heads.begin(), structure.clock_heads.end());
    std::set<int> scan_heads(structure.scan_path_heads.begin(), structure.scan_path_heads.end());
    for (int h : list.heads) {
        FaultClass single_class = single_list.faults[h].cls;
        FaultClass &cls = list.faults[h].cls;
        if (single_class == FaultClass::Unused || single_class == FaultClass::Tied ||
            single_class == FaultClass::Redundant || single_class == FaultClass::Constrained ||
            single_class == FaultClass::Blocked)
            cls = single_class;
        else if (clock_heads.count(h))
            cls = FaultClass::ClockNetwork;
        else if (scan_heads.count(h) && scan_only(list.faults[h]))
            cls = FaultClass::ScanPath;
        else
            cls = FaultClass::Open;
    }

    // ========================================================================
    // Reach in the capture frame
    // ========================================================================

    std::vector<bool> reach_capture(signals, false), reach_other(signals, false), reach_macro(signals, false);
    for (const Flop &flop : two.flops) {
        if (flop.chain < 0) continue;
        if (flop.root == root) reach_capture[flop.next] = true;
        else reach_other[flop.next] = true;
    }
    for (int id : single.macro_inputs) reach_macro[id] = true;
    // Scan enable is low in both frames, so scan inputs are not followed.
    for (size_t g = two.gates.size(); g-- > 0;) {
        const Gate &gate = two.gates[g];
        if (gate.launch) continue;
        const CellType *cell = gate.instance >= 0 ? &lib.cells[net.instances[gate.instance].type] : nullptr;
        for (size_t i = 0; i < gate.in.size(); i++) {
            int id = gate.in[i];
            if (cell && cell->kind == Kind::Flop && gate.pin[i] >= 0 && gate.pin[i] == cell->scan_in_pin) continue;
            if (reach_capture[gate.out]) reach_capture[id] = true;
            if (reach_other[gate.out]) reach_other[id] = true;
            if (reach_macro[gate.out]) reach_macro[id] = true;
        }
    }

    // Ternary values of both frames with the held ports alone known
    Simulator simulator(two);
    PatternBlock held;
    held.count = 1;
    held.source.assign(signals, Value{});
    for (size_t i = 0; i < two.inputs.size(); i++) {
        auto found = two.held.find(two.input_names[i]);
        if (found != two.held.end()) held.source[two.inputs[i]] = found->second ? Value{1, 0} : Value{0, 1};
    }
    for (size_t r = 0; r < two.root_select.size(); r++)
        held.source[two.root_select[r]] = static_cast<int>(r) == root ? Value{1, 0} : Value{0, 1};
    simulator.simulate(held);

    // ========================================================================
    // Values that can change between the frames
    // ========================================================================

    // A flop of another clock holds, unless a clear or preset may act.
    std::vector<bool> varies(signals, false), from_macro(signals, false);
    for (const Flop &flop : two.flops) {
        bool holds = flop.root != root;
        if (holds) {
            const Instance &inst = net.instances[flop.instance];
            const CellType &cell = lib.cells[inst.type];
            std::vector<Value> pins(cell.pins.size());
            for (size_t p = 0; p < cell.pins.size(); p++)
                if (!cell.output[p] && inst.nets[p] >= 0) pins[p] = simulator.good[two.launch_signal[inst.nets[p]]];
            if (!cell.clear.empty() && !definite(eval_values(cell.clear, pins.data()), 0)) holds = false;
            if (!cell.preset.empty() && !definite(eval_values(cell.preset, pins.data()), 0)) holds = false;
            if (!holds) figures.other_flops_cleared++;
        }
        int capture_state = single.flops[&flop - two.flops.data()].state;
        if (!holds) varies[capture_state] = true;
    }
    for (const Gate &gate : two.gates) {
        if (gate.launch) continue;
        bool macro = gate.instance >= 0 && lib.cells[net.instances[gate.instance].type].kind == Kind::Macro;
        if (macro) from_macro[gate.out] = true;
        for (int id : gate.in) {
            if (varies[id]) varies[gate.out] = true;
            if (from_macro[id]) from_macro[gate.out] = true;
        }
    }

    // ========================================================================
    // Classes
    // ========================================================================

    for (int h : list.heads) {
        Fault &fault = list.faults[h];
        if (fault.cls != FaultClass::Open) continue;
        const Instance &inst = net.instances[fault.instance];
        const CellType &cell = lib.cells[inst.type];
        int id = inst.nets[fault.pin];
        if (id < 0) {
            fault.cls = FaultClass::Unused;
            continue;
        }
        bool capture = false, other = false, macro = false;
        if (cell.output[fault.pin]) {
            capture = reach_capture[id];
            other = reach_other[id];
            macro = reach_macro[id];
        } else {
            for (auto [g, input] : list.sites[list.pin_base[fault.instance] + fault.pin]) {
                int out = two.gates[g].out;
                capture = capture || reach_capture[out];
                other = other || reach_other[out];
                macro = macro || reach_macro[out];
            }
        }
        if (!varies[id]) {
            fault.cls = from_macro[id] ? FaultClass::Blocked : FaultClass::NoLaunch;
            continue;
        }
        const Value &launch = simulator.good[two.launch_signal[id]];
        const Value &capture_value = simulator.good[id];
        if (definite(launch, 1 - fault.stuck) || definite(capture_value, fault.stuck)) {
            fault.cls = FaultClass::Constrained;
            figures.constant_proofs++;
            continue;
        }
        if (!capture) {
            fault.cls = other ? FaultClass::OtherDomain : macro ? FaultClass::Blocked : FaultClass::Constrained;
            figures.unobserved++;
        }
    }
}
