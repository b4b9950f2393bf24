// ============================================================================
// classify.cpp
// Structural fault classes and the chain test
// ============================================================================

#include "atpg.h"

#include <functional>
#include <set>

// ============================================================================
// Chain test
// ============================================================================

// A chain position that holds one value through the whole shift makes every
// unloaded bit of its chain show that value, because the cells behind it are
// filled from it and the cells ahead of it cannot pass it. An unknown
// constant (value 2) is caught only if the expected bits hold both values.
int ChainTest::detects(const Model &model, int chain, int position, int value) const {
    const Chain &c = model.chains[chain];
    bool out_parity = c.cells[position].invert_out;
    bool saw[2] = {false, false};
    for (size_t p = 0; p < c.cells.size(); p++) {
        int expected = state[chain][p] ^ (c.cells[p].invert_out ? 1 : 0);
        saw[expected] = true;
    }
    if (value == 2) return saw[0] && saw[1];
    int observed = value ^ (out_parity ? 1 : 0);
    return saw[1 - observed];
}

namespace {

bool definite(const Value &v, int value) {
    return value ? (v.one & 1) != 0 : (v.zero & 1) != 0;
}

}  // namespace

// ============================================================================
// Structural classes
// ============================================================================

void classify_structure(const Model &model, FaultList &list, Simulator &simulator, const ChainTest &chain_test,
                        Structure &structure) {
    const Netlist &net = *model.netlist;
    const Library &lib = *model.library;
    int signals = model.signal_count;

    // Observation and control
    structure.reach_observed = model.observed;
    structure.reach_macro.assign(signals, false);
    for (int id : model.macro_inputs) structure.reach_macro[id] = true;
    structure.reach_unread.assign(signals, false);
    for (int id : model.macro_unread_inputs) structure.reach_unread[id] = true;
    for (size_t g = model.gates.size(); g-- > 0;) {
        const Gate &gate = model.gates[g];
        for (int id : gate.in) {
            if (structure.reach_observed[gate.out]) structure.reach_observed[id] = true;
            if (structure.reach_macro[gate.out]) structure.reach_macro[id] = true;
            if (structure.reach_unread[gate.out]) structure.reach_unread[id] = true;
        }
    }
    structure.controllable.assign(signals, false);
    for (int id : model.sources) structure.controllable[id] = true;
    for (size_t i = 0; i < model.inputs.size(); i++)
        if (model.held.count(model.input_names[i])) structure.controllable[model.inputs[i]] = false;
    for (const Gate &gate : model.gates)
        for (int id : gate.in)
            if (structure.controllable[id]) structure.controllable[gate.out] = true;

    // ========================================================================
    // Clock network
    // ========================================================================

    // Per clock net: 2 when a chained flop is clocked from it, 1 when only
    // macros are, 0 when nothing that is tested.
    std::vector<int> clock_reach(net.net_names.size(), -1), clock_flop(net.net_names.size(), -1);
    std::function<int(int)> clock_value = [&](int id) -> int {
        if (clock_reach[id] >= 0) return clock_reach[id];
        int best = 0;
        auto take = [&](int reach, int flop) {
            if (reach > best) best = reach, clock_flop[id] = flop;
        };
        for (auto [instance, pin] : model.net_loads[id]) {
            const CellType &cell = lib.cells[net.instances[instance].type];
            if (cell.kind == Kind::Flop && pin == cell.clock_pin) {
                int f = model.flop_of_instance.at(instance);
                if (model.flops[f].chain >= 0) take(2, f);
            } else if (cell.kind == Kind::Macro && cell.clock[pin]) {
                take(1, -1);
            } else if (cell.kind == Kind::ClockGate && pin == cell.clock_pin) {
                int out = net.instances[instance].nets[cell.gated_clock_pin];
                if (out >= 0) {
                    int reach = clock_value(out);
                    take(reach, clock_flop[out]);
                }
            } else if (cell.kind == Kind::Logic) {
                for (size_t p = 0; p < cell.pins.size(); p++)
                    if (cell.output[p] && net.instances[instance].nets[p] >= 0) {
                        int out = net.instances[instance].nets[p];
                        int reach = clock_value(out);
                        take(reach, clock_flop[out]);
                    }
            }
        }
        return clock_reach[id] = best;
    };
    std::vector<bool> clock_cell(net.instances.size(), false);
    for (int i : model.clock_cells) clock_cell[i] = true;

    // ========================================================================
    // Scan data paths
    // ========================================================================

    std::set<std::pair<int, int>> link_pins;
    for (const Chain &chain : model.chains) {
        int id = net.ports[chain.scan_out_port].net;
        int target = net.ports[chain.scan_in_port].net;
        while (id != target) {
            int driver = model.net_driver_instance[id];
            const CellType &cell = lib.cells[net.instances[driver].type];
            link_pins.insert({driver, model.net_driver_pin[id]});
            int next = -1;
            if (cell.kind == Kind::Flop) {
                next = cell.scan_in_pin;
            } else {
                for (size_t p = 0; p < cell.pins.size(); p++)
                    if (!cell.output[p]) next = static_cast<int>(p);
            }
            link_pins.insert({driver, next});
            id = net.instances[driver].nets[next];
        }
    }

    // ========================================================================
    // Shift frame
    // ========================================================================

    // Shift: scan enable and the held ports at their shift values, every
    // other input and every flop unknown.
    PatternBlock shift;
    shift.count = 1;
    shift.source.assign(signals, Value{});
    for (size_t i = 0; i < model.inputs.size(); i++) {
        auto found = model.shift_held.find(model.input_names[i]);
        if (found != model.shift_held.end())
            shift.source[model.inputs[i]] = found->second ? Value{1, 0} : Value{0, 1};
    }
    for (size_t r = 0; r < model.clock_roots.size(); r++)
        if (model.root_pulse[r]) shift.source[model.root_select[r]] = Value{0, 1};
    simulator.simulate(shift);

    // Pins whose value matters in shift: scan enables, clears and presets of
    // chained flops, test pins of clock gates in front of them.
    std::vector<std::vector<int>> shift_readers(signals);     // flop indices, or -1 - gate
    std::vector<bool> shift_pin(list.sites.size(), false);
    std::map<int, std::vector<int>> group_of_gate;
    for (size_t f = 0; f < model.flops.size(); f++) {
        const Flop &flop = model.flops[f];
        if (flop.chain < 0) continue;
        for (int g : flop.gates) group_of_gate[g].push_back(static_cast<int>(f));
        const Instance &inst = net.instances[flop.instance];
        const CellType &cell = lib.cells[inst.type];
        std::set<int> pins = {cell.scan_enable_pin};
        for (const Code *code : {&cell.clear, &cell.preset})
            for (const Term &term : *code)
                if (term.op == Term::Var) pins.insert(term.var);
        for (int pin : pins) {
            shift_readers[inst.nets[pin]].push_back(static_cast<int>(f));
            shift_pin[list.pin_base[flop.instance] + pin] = true;
        }
    }
    for (const auto &[g, group] : group_of_gate) {
        const Instance &inst = net.instances[g];
        const CellType &cell = lib.cells[inst.type];
        shift_readers[inst.nets[cell.test_pin]].push_back(-1 - g);
        shift_pin[list.pin_base[g] + cell.test_pin] = true;
    }

    std::vector<bool> shift_cone(signals, false);
    for (int id = 0; id < signals; id++)
        if (!shift_readers[id].empty()) shift_cone[id] = true;
    for (size_t g = model.gates.size(); g-- > 0;)
        if (shift_cone[model.gates[g].out])
            for (int id : model.gates[g].in) shift_cone[id] = true;

    // Per chained flop in shift: 0 or 1 when held at that value, 2 when it may
    // not shift, -1 when it shifts. Pin values come from the faulty machine.
    auto flop_state = [&](int f, const Simulator::Scratch *scratch, int stuck_pin, int stuck) -> int {
        const Flop &flop = model.flops[f];
        const Instance &inst = net.instances[flop.instance];
        const CellType &cell = lib.cells[inst.type];
        std::vector<Value> pins(cell.pins.size());
        for (size_t p = 0; p < cell.pins.size(); p++) {
            if (cell.output[p] || inst.nets[p] < 0) continue;
            pins[p] = scratch ? simulator.faulty(*scratch, inst.nets[p]) : simulator.good[inst.nets[p]];
            if (static_cast<int>(p) == stuck_pin) pins[p] = stuck ? Value{1, 0} : Value{0, 1};
        }
        Value clear = cell.clear.empty() ? Value{0, 1} : eval_values(cell.clear, pins.data());
        Value preset = cell.preset.empty() ? Value{0, 1} : eval_values(cell.preset, pins.data());
        if (definite(clear, 1)) return 0;
        if (definite(preset, 1)) return 1;
        if (!definite(clear, 0) || !definite(preset, 0)) return 2;
        if (!definite(pins[cell.scan_enable_pin], 1)) return 2;
        return -1;
    };
    auto gate_open = [&](int g, const Simulator::Scratch *scratch, int stuck_pin, int stuck) {
        const Instance &inst = net.instances[g];
        const CellType &cell = lib.cells[inst.type];
        if (stuck_pin == cell.test_pin) return stuck == 1;
        Value v = scratch ? simulator.faulty(*scratch, inst.nets[cell.test_pin]) : simulator.good[inst.nets[cell.test_pin]];
        return definite(v, 1);
    };

    for (size_t f = 0; f < model.flops.size(); f++)
        if (model.flops[f].chain >= 0 && flop_state(static_cast<int>(f), nullptr, -1, 0) != -1)
            fail("in shift, " + net.instances[model.flops[f].instance].name +
                 " is not held in shift (scan enable low or a clear or preset not held off)");
    for (const auto &[g, group] : group_of_gate)
        if (!gate_open(g, nullptr, -1, 0)) fail("in shift, clock gate " + net.instances[g].name + " is not opened");

    Simulator::Scratch scratch;
    simulator.prepare(scratch);
    std::vector<bool> no_watch(signals, false);
    std::vector<Value> shift_values = simulator.good;

    // Nets that three-valued simulation finds constant for every input are
    // constants of the logic; with the held ports at their capture values
    // they are constants of the protocol. A fault stuck at that value changes
    // nothing, which proves it redundant or untestable in the protocol.
    PatternBlock unknown_all;
    unknown_all.count = 1;
    unknown_all.source.assign(signals, Value{});
    simulator.simulate(unknown_all);
    std::vector<Value> logic_constant = simulator.good;
    PatternBlock capture_held = unknown_all;
    for (size_t i = 0; i < model.inputs.size(); i++) {
        auto found = model.held.find(model.input_names[i]);
        if (found != model.held.end()) capture_held.source[model.inputs[i]] = found->second ? Value{1, 0} : Value{0, 1};
    }
    simulator.simulate(capture_held);
    std::vector<Value> protocol_constant = simulator.good;
    simulator.good = shift_values;

    // ========================================================================
    // Classes
    // ========================================================================

    for (int h : list.heads) {
        Fault &fault = list.faults[h];
        const Instance &inst = net.instances[fault.instance];
        const CellType &cell = lib.cells[inst.type];
        bool output = cell.output[fault.pin];
        int id = inst.nets[fault.pin];
        int global = list.pin_base[fault.instance] + fault.pin;

        if (cell.kind == Kind::Passive) {
            fault.cls = FaultClass::Unused;
            continue;
        }

        // Clock pins and the clock network
        bool on_clock = (cell.kind == Kind::Flop && fault.pin == cell.clock_pin) ||
                        (clock_cell[fault.instance] &&
                         !(cell.kind == Kind::ClockGate && (fault.pin == cell.gate_pin || fault.pin == cell.test_pin)));
        if (on_clock) {
            structure.clock_heads.push_back(h);
            int reach = 0;
            if (cell.kind == Kind::Flop) {
                reach = model.flops[model.flop_of_instance.at(fault.instance)].chain >= 0 ? 2 : 0;
            } else {
                int out = cell.kind == Kind::ClockGate ? inst.nets[cell.gated_clock_pin] : -1;
                if (cell.kind != Kind::ClockGate)
                    for (size_t p = 0; p < cell.pins.size(); p++)
                        if (cell.output[p]) out = inst.nets[p];
                reach = out >= 0 ? clock_value(out) : 0;
            }
            if (reach == 2) {
                // A stuck clock freezes every flop behind it at an unknown value.
                int f = cell.kind == Kind::Flop ? model.flop_of_instance.at(fault.instance) : -1;
                if (f < 0) {
                    int out = cell.kind == Kind::ClockGate ? inst.nets[cell.gated_clock_pin] : -1;
                    if (cell.kind != Kind::ClockGate)
                        for (size_t p = 0; p < cell.pins.size(); p++)
                            if (cell.output[p]) out = inst.nets[p];
                    f = clock_flop[out];
                }
                const Flop &flop = model.flops[f];
                bool caught = chain_test.detects(model, flop.chain, flop.position, 2);
                fault.cls = caught ? FaultClass::ChainDetected : FaultClass::Undecided;
                structure.chain_checked++;
            } else {
                fault.cls = reach == 1 ? FaultClass::Blocked : FaultClass::Unused;
            }
            continue;
        }

        // Scan data paths
        if (link_pins.count({fault.instance, fault.pin})) {
            structure.scan_path_heads.push_back(h);
            int chain = -1, position = -1;
            // The stuck position is the flop that loads from the path.
            int cursor_instance = fault.instance, cursor_pin = fault.pin;
            for (int steps = 0; steps < 1000 && chain < 0; steps++) {
                const CellType &c = lib.cells[net.instances[cursor_instance].type];
                if (c.kind == Kind::Flop && cursor_pin == c.scan_in_pin) {
                    const Flop &flop = model.flops[model.flop_of_instance.at(cursor_instance)];
                    chain = flop.chain;
                    position = flop.position;
                    break;
                }
                int out = -1;
                for (size_t p = 0; p < c.pins.size(); p++)
                    if (c.output[p]) out = static_cast<int>(p);
                if (c.output[cursor_pin]) out = cursor_pin;
                int next_net = net.instances[cursor_instance].nets[out];
                bool moved = false;
                for (auto [load, pin] : model.net_loads[next_net]) {
                    if (link_pins.count({load, pin})) {
                        cursor_instance = load;
                        cursor_pin = pin;
                        moved = true;
                        break;
                    }
                }
                if (!moved) {
                    // Behind the last flop the scan output itself is stuck.
                    for (const Chain &ch : model.chains)
                        if (net.ports[ch.scan_out_port].net == next_net) {
                            chain = static_cast<int>(&ch - model.chains.data());
                            position = static_cast<int>(ch.cells.size()) - 1;
                        }
                    if (chain < 0) fail("scan path from " + inst.name + " is lost");
                }
            }
            int value = fault.stuck;
            if (chain_test.detects(model, chain, position, value) || chain_test.detects(model, chain, position, 2))
                fault.cls = FaultClass::ChainDetected;
            else
                fault.cls = FaultClass::Undecided;
            structure.chain_checked++;
            continue;
        }

        // Reach of the fault site in the frame
        bool observed = false, to_macro = false, to_unread = false, control = false, unknown = false;
        if (output) {
            if (id >= 0 && model.driver[id] >= 0) {
                observed = structure.reach_observed[id];
                to_macro = structure.reach_macro[id];
                to_unread = structure.reach_unread[id];
            }
        } else {
            for (auto [g, input] : list.sites[global]) {
                observed = observed || structure.reach_observed[model.gates[g].out];
                to_macro = to_macro || structure.reach_macro[model.gates[g].out];
                to_unread = to_unread || structure.reach_unread[model.gates[g].out];
            }
        }
        if (id >= 0) {
            control = structure.controllable[id];
            unknown = model.may_be_unknown[id];
        }
        if (!observed && !to_macro) {
            fault.cls = FaultClass::Unused;
            if (to_unread) structure.unread_unused++;
            continue;
        }

        // Tie cells and literal constants
        int tie = -1;
        if (id == net.zero) tie = 0;
        if (id == net.one) tie = 1;
        if (id >= 0 && model.net_driver_instance[id] >= 0) {
            const Instance &driver = net.instances[model.net_driver_instance[id]];
            const CellType &dcell = lib.cells[driver.type];
            if (dcell.kind == Kind::Tie) tie = eval_code(dcell.function[model.net_driver_pin[id]], {}) ? 1 : 0;
        }
        if (tie >= 0 && fault.stuck == tie) {
            fault.cls = FaultClass::Tied;
            continue;
        }

        if (!observed || (!control && unknown)) {
            fault.cls = FaultClass::Blocked;
            continue;
        }

        // Constant sites, settled before the shift analysis since a fault
        // stuck at the constant has no effect in shift either
        if (id >= 0 && id < static_cast<int>(net.net_names.size()) && model.driver[id] >= 0) {
            if (definite(logic_constant[id], fault.stuck)) {
                fault.cls = FaultClass::Redundant;
                structure.constant_proofs++;
                continue;
            }
            if (definite(protocol_constant[id], fault.stuck) && !shift_pin[global] && !shift_cone[id]) {
                fault.cls = FaultClass::Constrained;
                structure.constant_proofs++;
                continue;
            }
        }

        // Effect in shift
        bool in_cone = shift_pin[global] || (id >= 0 && shift_cone[id]);
        if (!in_cone) continue;
        simulator.propagate(list, fault, scratch, 1, no_watch);
        std::map<int, int> flop_effect;
        std::set<int> gates_closed;
        auto visit = [&](int signal) {
            for (int reader : shift_readers[signal]) {
                if (reader >= 0) {
                    int stuck_pin = -1;
                    if (!output && model.flops[reader].instance == fault.instance) stuck_pin = fault.pin;
                    flop_effect[reader] = flop_state(reader, &scratch, stuck_pin, fault.stuck);
                } else {
                    int g = -1 - reader;
                    int stuck_pin = (!output && g == fault.instance) ? fault.pin : -1;
                    if (!gate_open(g, &scratch, stuck_pin, fault.stuck)) gates_closed.insert(g);
                }
            }
        };
        for (int signal : scratch.touched) visit(signal);
        if (!output && shift_pin[global] && id >= 0) visit(id);
        std::map<int, std::pair<int, int>> worst;   // chain -> position, state
        auto consider = [&](int f, int state) {
            if (state < 0) return;
            const Flop &flop = model.flops[f];
            auto found = worst.find(flop.chain);
            if (found == worst.end() || flop.position > found->second.first)
                worst[flop.chain] = {flop.position, state};
        };
        std::set<int> touched_flops;
        for (auto [f, state] : flop_effect)
            if (state >= 0) touched_flops.insert(f);
        for (int g : gates_closed)
            for (int f : group_of_gate[g]) touched_flops.insert(f);
        for (auto [f, state] : flop_effect) consider(f, state);
        for (int g : gates_closed)
            for (int f : group_of_gate[g]) consider(f, 2);
        if (worst.empty()) continue;
        bool caught = false;
        for (auto [chain, effect] : worst)
            if (effect.second != 2 && chain_test.detects(model, chain, effect.first, effect.second)) caught = true;
        fault.cls = caught ? FaultClass::ChainDetected : FaultClass::ShiftOnly;
        structure.chain_checked++;
        if (!caught) structure.shift_flops[h].assign(touched_flops.begin(), touched_flops.end());
    }
}
