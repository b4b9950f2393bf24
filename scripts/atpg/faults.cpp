// ============================================================================
// faults.cpp
// Stuck-at fault list and equivalence collapsing
// ============================================================================

#include "atpg.h"

#include <numeric>

const char *class_name(FaultClass value) {
    switch (value) {
    case FaultClass::Open: return "open";
    case FaultClass::Detected: return "detected";
    case FaultClass::ChainDetected: return "detected_chain";
    case FaultClass::Redundant: return "redundant";
    case FaultClass::Constrained: return "constrained";
    case FaultClass::Tied: return "tied";
    case FaultClass::Unused: return "unused";
    case FaultClass::Blocked: return "blocked";
    case FaultClass::ShiftOnly: return "shift";
    case FaultClass::Undecided: return "undecided";
    case FaultClass::MemoryDetected: return "detected_memory";
    case FaultClass::ClockNetwork: return "clock";
    case FaultClass::ScanPath: return "scan_path";
    case FaultClass::OtherDomain: return "other_domain";
    case FaultClass::NoLaunch: return "no_launch";
    }
    return "?";
}

namespace {

int find(std::vector<int> &parent, int id) {
    while (parent[id] != id) id = parent[id] = parent[parent[id]];
    return id;
}

void unite(std::vector<int> &parent, int a, int b) {
    a = find(parent, a);
    b = find(parent, b);
    if (a != b) parent[std::max(a, b)] = std::min(a, b);
}

}  // namespace

// ============================================================================
// Fault list
// ============================================================================

// Every pin of every standard cell carries a stuck-at-0 and a stuck-at-1.
// The macros' own pins carry none, because the memory test covers them.
void FaultList::build(const Model &model) {
    const Netlist &net = *model.netlist;
    const Library &lib = *model.library;
    pin_base.assign(net.instances.size(), 0);
    int pins = 0;
    for (size_t i = 0; i < net.instances.size(); i++) {
        pin_base[i] = pins;
        pins += static_cast<int>(lib.cells[net.instances[i].type].pins.size());
    }
    sites.assign(pins, {});
    for (size_t g = 0; g < model.gates.size(); g++) {
        const Gate &gate = model.gates[g];
        if (gate.instance < 0 || gate.launch) continue;
        for (size_t i = 0; i < gate.in.size(); i++)
            if (gate.pin[i] >= 0) sites[pin_base[gate.instance] + gate.pin[i]].push_back({static_cast<int>(g), static_cast<int>(i)});
    }

    faults.assign(2 * static_cast<size_t>(pins), Fault{});
    for (size_t i = 0; i < net.instances.size(); i++) {
        const CellType &cell = lib.cells[net.instances[i].type];
        for (size_t pin = 0; pin < cell.pins.size(); pin++) {
            for (int stuck = 0; stuck < 2; stuck++) {
                Fault &fault = faults[id(static_cast<int>(i), static_cast<int>(pin), stuck)];
                fault.instance = static_cast<int>(i);
                fault.pin = static_cast<int>(pin);
                fault.stuck = static_cast<uint8_t>(stuck);
            }
        }
    }

    // ========================================================================
    // Equivalence collapsing
    // ========================================================================

    std::vector<int> parent(faults.size());
    std::iota(parent.begin(), parent.end(), 0);

    // A net with one driving pin and one reading pin.
    for (size_t id_net = 0; id_net < model.net_loads.size(); id_net++) {
        int driver = model.net_driver_instance[id_net];
        const auto &loads = model.net_loads[id_net];
        if (driver < 0 || loads.size() != 1 || model.net_port_loads[id_net] != 0) continue;
        auto [load, pin] = loads[0];
        if (lib.cells[net.instances[load].type].kind == Kind::Macro) continue;
        if (lib.cells[net.instances[driver].type].kind == Kind::Macro) continue;
        for (int stuck = 0; stuck < 2; stuck++)
            unite(parent, id(driver, model.net_driver_pin[id_net], stuck), id(load, pin, stuck));
    }

    // An input at its controlling value forces the output, so the two faults
    // are equal; buffers and inverters are the one-input case.
    for (size_t i = 0; i < net.instances.size(); i++) {
        const CellType &cell = lib.cells[net.instances[i].type];
        if (cell.kind != Kind::Logic) continue;
        int out = -1, outputs = 0;
        std::vector<int> inputs;
        for (size_t pin = 0; pin < cell.pins.size(); pin++) {
            if (cell.output[pin]) out = static_cast<int>(pin), outputs++;
            else inputs.push_back(static_cast<int>(pin));
        }
        if (outputs != 1 || inputs.size() > 6) continue;
        int n = static_cast<int>(inputs.size());
        for (int k = 0; k < n; k++) {
            for (int c = 0; c < 2; c++) {
                int forced = -1;
                bool constant_output = true;
                std::vector<bool> values(cell.pins.size(), false);
                for (int row = 0; row < (1 << n) && constant_output; row++) {
                    if (((row >> k) & 1) != c) continue;
                    for (int j = 0; j < n; j++) values[inputs[j]] = (row >> j) & 1;
                    int result = eval_code(cell.function[out], values) ? 1 : 0;
                    if (forced < 0) forced = result;
                    else if (forced != result) constant_output = false;
                }
                if (constant_output && forced >= 0)
                    unite(parent, id(static_cast<int>(i), inputs[k], c), id(static_cast<int>(i), out, forced));
            }
        }
    }

    // The head of a class is an output pin fault where the class has one, so
    // that a stuck net can stand for it.
    std::vector<int> head(faults.size(), -1);
    for (size_t f = 0; f < faults.size(); f++) {
        int root = find(parent, static_cast<int>(f));
        const Fault &fault = faults[f];
        bool output = lib.cells[net.instances[fault.instance].type].output[fault.pin];
        if (head[root] < 0) {
            head[root] = static_cast<int>(f);
        } else if (output) {
            const Fault &current = faults[head[root]];
            if (!lib.cells[net.instances[current.instance].type].output[current.pin]) head[root] = static_cast<int>(f);
        }
    }
    heads.clear();
    for (size_t f = 0; f < faults.size(); f++) {
        int representative = head[find(parent, static_cast<int>(f))];
        faults[f].representative = representative;
        if (representative == static_cast<int>(f)) heads.push_back(static_cast<int>(f));
    }
    // Faults of the macros' pins are left out of every count.
    std::vector<int> kept;
    for (int h : heads)
        if (lib.cells[net.instances[faults[h].instance].type].kind != Kind::Macro) kept.push_back(h);
    heads = std::move(kept);
}
