// ============================================================================
// model.cpp
// Scan chains, clock network and the capture frame
// ============================================================================

#include "atpg.h"

#include <algorithm>
#include <set>

namespace {

bool is_follower(const CellType &cell, int *input, bool *inverting) {
    if (cell.kind != Kind::Logic) return false;
    int inputs = 0, outputs = 0, output = -1;
    for (size_t i = 0; i < cell.pins.size(); i++) {
        if (cell.output[i]) outputs++, output = static_cast<int>(i);
        else inputs++, *input = static_cast<int>(i);
    }
    if (inputs != 1 || outputs != 1) return false;
    const Code &code = cell.function[output];
    if (code.size() == 1 && code[0].op == Term::Var) {
        *inverting = false;
        return true;
    }
    if (code.size() == 2 && code[0].op == Term::Var && code[1].op == Term::Not) {
        *inverting = true;
        return true;
    }
    return false;
}

std::string base_name(const std::string &port) {
    size_t bracket = port.find('[');
    return bracket == std::string::npos ? port : port.substr(0, bracket);
}

int port_bit(const std::string &port) {
    size_t bracket = port.find('[');
    return bracket == std::string::npos ? 0 : std::stoi(port.substr(bracket + 1));
}

// Whether the SRAM's model leaves an input pin unread, given the tied value
// of its port select A_BIST_EN (-1 when not tied).
bool macro_pin_unread(const std::string &pin, int select) {
    std::string base = base_name(pin);
    if (base == "A_DLY") return true;
    if (base == "A_BIST_EN") return false;
    if (base.rfind("A_BIST_", 0) == 0) return select == 0;
    if (base.rfind("A_", 0) == 0) return select == 1;
    return false;
}

}  // namespace

int Model::add_signal(const std::string &name) {
    signal_names.push_back(name);
    return signal_count++;
}

void Model::build(const Library &lib, const Netlist &net, const Settings &options) {
    library = &lib;
    netlist = &net;
    settings = options;
    int nets = static_cast<int>(net.net_names.size());
    signal_count = 0;
    for (const auto &name : net.net_names) add_signal(name);

    // ========================================================================
    // Drivers and loads
    // ========================================================================

    net_driver_instance.assign(nets, -1);
    net_driver_pin.assign(nets, -1);
    net_loads.assign(nets, {});
    net_port_loads.assign(nets, 0);
    std::vector<int> port_of_net(nets, -1);
    for (size_t p = 0; p < net.ports.size(); p++) {
        const Port &port = net.ports[p];
        if (port.output) {
            net_port_loads[port.net]++;
        } else {
            if (port_of_net[port.net] >= 0) fail("input ports " + port.name + " and " +
                                                 net.ports[port_of_net[port.net]].name + " are joined");
            port_of_net[port.net] = static_cast<int>(p);
        }
    }
    for (size_t i = 0; i < net.instances.size(); i++) {
        const Instance &inst = net.instances[i];
        const CellType &cell = lib.cells[inst.type];
        for (size_t pin = 0; pin < cell.pins.size(); pin++) {
            int id = inst.nets[pin];
            if (id < 0) continue;
            if (cell.output[pin]) {
                if (id == net.zero || id == net.one) fail(inst.name + "." + cell.pins[pin] + " drives a constant");
                if (net_driver_instance[id] >= 0 || port_of_net[id] >= 0)
                    fail("net " + net.net_names[id] + " has two drivers, one is " + inst.name + "." + cell.pins[pin]);
                net_driver_instance[id] = static_cast<int>(i);
                net_driver_pin[id] = static_cast<int>(pin);
            } else {
                net_loads[id].push_back({static_cast<int>(i), static_cast<int>(pin)});
            }
        }
    }
    for (int id = 0; id < nets; id++) {
        bool read = !net_loads[id].empty() || net_port_loads[id] > 0;
        bool driven = net_driver_instance[id] >= 0 || port_of_net[id] >= 0 || id == net.zero || id == net.one;
        if (read && !driven) fail("net " + net.net_names[id] + " is read but has no driver");
    }

    // ========================================================================
    // Clock network
    // ========================================================================

    clock_net.assign(nets, false);
    std::vector<bool> clock_cell(net.instances.size(), false);
    std::map<int, int> root_of_port;

    // Follows a clock pin back through buffers and clock gates to its port.
    auto trace_clock = [&](int id, const std::string &from, std::vector<int> &gates) -> int {
        for (int steps = 0; steps < 1000; steps++) {
            clock_net[id] = true;
            if (port_of_net[id] >= 0) {
                auto found = root_of_port.find(id);
                if (found != root_of_port.end()) return found->second;
                int root = static_cast<int>(clock_roots.size());
                clock_roots.push_back(net.ports[port_of_net[id]].name);
                clock_root_net.push_back(id);
                root_of_port[id] = root;
                return root;
            }
            int driver = net_driver_instance[id];
            if (driver < 0) fail("clock of " + from + " is not driven");
            const CellType &cell = lib.cells[net.instances[driver].type];
            int input = -1;
            bool inverting = false;
            clock_cell[driver] = true;
            if (cell.kind == Kind::Tie) {
                clock_cell[driver] = false;
                clock_net[id] = false;
                return -1;
            } else if (cell.kind == Kind::ClockGate && net_driver_pin[id] == cell.gated_clock_pin) {
                gates.push_back(driver);
                id = net.instances[driver].nets[cell.clock_pin];
            } else if (is_follower(cell, &input, &inverting) && !inverting) {
                id = net.instances[driver].nets[input];
            } else {
                fail("clock of " + from + " passes " + net.instances[driver].name + " (" + cell.name +
                     "), which is no buffer or clock gate");
            }
            if (id < 0) fail("clock of " + from + " is open at " + net.instances[driver].name);
        }
        fail("clock of " + from + " does not end");
    };

    for (size_t i = 0; i < net.instances.size(); i++) {
        const Instance &inst = net.instances[i];
        const CellType &cell = lib.cells[inst.type];
        if (cell.kind == Kind::Flop) {
            Flop flop;
            flop.instance = static_cast<int>(i);
            int id = inst.nets[cell.clock_pin];
            if (id < 0) fail(inst.name + " has no clock");
            flop.root = trace_clock(id, inst.name, flop.gates);
            if (flop.root < 0) fail(inst.name + " has a tied clock");
            std::reverse(flop.gates.begin(), flop.gates.end());
            flop_of_instance[static_cast<int>(i)] = static_cast<int>(flops.size());
            flops.push_back(flop);
        } else if (cell.kind == Kind::Macro) {
            for (size_t pin = 0; pin < cell.pins.size(); pin++) {
                if (!cell.clock[pin] || inst.nets[pin] < 0) continue;
                std::vector<int> gates;
                trace_clock(inst.nets[pin], inst.name + "." + cell.pins[pin], gates);
            }
        }
    }
    for (size_t i = 0; i < net.instances.size(); i++)
        if (clock_cell[i]) clock_cells.push_back(static_cast<int>(i));

    // Resets pulsed low in place of a clock, with every clock held
    root_pulse.assign(clock_roots.size(), false);
    for (const auto &name : settings.pulse) {
        int found = -1;
        for (size_t p = 0; p < net.ports.size(); p++)
            if (net.ports[p].name == name && !net.ports[p].output) found = static_cast<int>(p);
        if (found < 0) fail("pulsed reset " + name + " is no input port");
        int id = net.ports[found].net;
        if (root_of_port.count(id)) fail("pulsed reset " + name + " is a clock");
        if (settings.hold.count(name)) fail("pulsed reset " + name + " is also held");
        root_of_port[id] = static_cast<int>(clock_roots.size());
        clock_roots.push_back(name);
        clock_root_net.push_back(id);
        root_pulse.push_back(true);
    }

    // Clock nets may reach clock pins and the clock network alone.
    for (int id = 0; id < nets; id++) {
        if (!clock_net[id]) continue;
        for (auto [instance, pin] : net_loads[id]) {
            const CellType &cell = lib.cells[net.instances[instance].type];
            bool fine = clock_cell[instance] && (cell.kind != Kind::ClockGate || pin == cell.clock_pin);
            if (cell.kind == Kind::Flop && pin == cell.clock_pin) fine = true;
            if (cell.kind == Kind::Macro && cell.clock[pin]) fine = true;
            if (cell.kind == Kind::Passive) fine = true;
            if (!fine) fail("clock net " + net.net_names[id] + " is read by " + net.instances[instance].name + "." +
                            cell.pins[pin] + ", which is no clock pin");
        }
        if (net_port_loads[id]) fail("clock net " + net.net_names[id] + " reaches an output port");
    }

    // ========================================================================
    // Ports
    // ========================================================================

    std::map<std::string, int> port_by_name;
    for (size_t p = 0; p < net.ports.size(); p++) port_by_name[net.ports[p].name] = static_cast<int>(p);
    for (const auto &[name, value] : settings.hold)
        if (!port_by_name.count(name)) fail("held port " + name + " is not in the netlist");
    if (!settings.scan_enable.empty() && !port_by_name.count(settings.scan_enable))
        fail("scan enable " + settings.scan_enable + " is not in the netlist");

    std::vector<std::pair<int, int>> scan_ins, scan_outs;
    for (size_t p = 0; p < net.ports.size(); p++) {
        std::string base = base_name(net.ports[p].name);
        if (base == settings.scan_in && !net.ports[p].output) scan_ins.push_back({port_bit(net.ports[p].name), p});
        if (base == settings.scan_out && net.ports[p].output) scan_outs.push_back({port_bit(net.ports[p].name), p});
    }
    std::sort(scan_ins.begin(), scan_ins.end());
    std::sort(scan_outs.begin(), scan_outs.end());
    if (scan_ins.empty() || scan_ins.size() != scan_outs.size())
        fail("found " + std::to_string(scan_ins.size()) + " scan inputs and " + std::to_string(scan_outs.size()) +
             " scan outputs");

    held = settings.hold;
    shift_held = settings.hold;
    if (!settings.scan_enable.empty()) {
        held[settings.scan_enable] = 0;
        shift_held[settings.scan_enable] = 1;
    }
    for (auto [bit, p] : scan_ins) held[net.ports[p].name] = 0;

    // ========================================================================
    // Scan chains
    // ========================================================================

    std::vector<bool> link(net.instances.size(), false);
    for (size_t k = 0; k < scan_outs.size(); k++) {
        Chain chain;
        chain.scan_in_port = scan_ins[k].second;
        chain.scan_out_port = scan_outs[k].second;
        chain.scan_in = net.ports[chain.scan_in_port].name;
        chain.scan_out = net.ports[chain.scan_out_port].name;
        int target = net.ports[chain.scan_in_port].net;
        int id = net.ports[chain.scan_out_port].net;
        bool parity = false;
        std::vector<std::pair<int, bool>> reversed;   // flop, parity to scan_out
        std::set<int> seen;
        for (;;) {
            if (id == target) break;
            int driver = net_driver_instance[id];
            if (driver < 0) fail("chain " + chain.scan_out + " ends at undriven net " + net.net_names[id]);
            const CellType &cell = lib.cells[net.instances[driver].type];
            int input = -1;
            bool inverting = false;
            if (cell.kind == Kind::Flop) {
                int f = flop_of_instance[driver];
                if (!seen.insert(f).second) fail("chain " + chain.scan_out + " loops at " + net.instances[driver].name);
                if (cell.scan_in_pin < 0 || cell.scan_enable_pin < 0)
                    fail(net.instances[driver].name + " in chain " + chain.scan_out + " is no scan flip-flop");
                bool inverted = cell.inverted_output[net_driver_pin[id]];
                reversed.push_back({f, parity != inverted});
                parity = false;
                id = net.instances[driver].nets[cell.scan_in_pin];
                if (id < 0) fail(net.instances[driver].name + " has an open scan input");
            } else if (is_follower(cell, &input, &inverting)) {
                link[driver] = true;
                parity = parity != inverting;
                id = net.instances[driver].nets[input];
                if (id < 0) fail(net.instances[driver].name + " on chain " + chain.scan_out + " has an open input");
            } else {
                fail("chain " + chain.scan_out + " passes " + net.instances[driver].name + " (" + cell.name +
                     "), which is no buffer, inverter or scan flip-flop");
            }
        }
        if (reversed.empty()) fail("chain " + chain.scan_out + " holds no flip-flop");
        // Each entry holds the parity from its flop to the next scan input, and
        // parity what is left from scan_in to the first flop.
        bool to_out = false;
        std::vector<bool> out_parity(reversed.size());
        for (size_t i = 0; i < reversed.size(); i++) {
            to_out = to_out != reversed[i].second;
            out_parity[i] = to_out;
        }
        bool from_in = parity;
        for (size_t i = reversed.size(); i-- > 0;) {
            ScanCell cell;
            cell.flop = reversed[i].first;
            cell.invert_in = from_in;
            cell.invert_out = out_parity[i];
            from_in = from_in != reversed[i].second;
            chain.cells.push_back(cell);
        }
        int root = flops[chain.cells.front().flop].root;
        for (const ScanCell &cell : chain.cells) {
            if (flops[cell.flop].root != root)
                fail("chain " + chain.scan_out + " mixes the clocks " + clock_roots[root] + " and " +
                     clock_roots[flops[cell.flop].root]);
        }
        chain.clock = clock_roots[root];
        for (size_t position = 0; position < chain.cells.size(); position++) {
            Flop &flop = flops[chain.cells[position].flop];
            flop.chain = static_cast<int>(k);
            flop.position = static_cast<int>(position);
        }
        chains.push_back(std::move(chain));
    }
    for (size_t i = 0; i < net.instances.size(); i++)
        if (link[i]) link_cells.push_back(static_cast<int>(i));

    // ========================================================================
    // Capture frame
    // ========================================================================

    driver.clear();
    auto code_of = [&](Code code) -> const Code * {
        owned_codes.push_back(std::move(code));
        return &owned_codes.back();
    };
    const Code *code_zero = code_of({{Term::Zero, 0}});
    const Code *code_one = code_of({{Term::One, 0}});
    const Code *code_unknown = code_of({{Term::Unknown, 0}});
    const Code *code_buffer = code_of({{Term::Var, 0}});
    const Code *code_inverter = code_of({{Term::Var, 0}, {Term::Not, 0}});
    const Code *code_either = code_of({{Term::Var, 0}, {Term::Var, 1}, {Term::Or, 0}});

    // Value of a tied input pin: a constant net or a tie cell's output, -1
    // otherwise.
    auto tied_value = [&](const Instance &inst, const std::string &pin_name) -> int {
        const CellType &cell = lib.cells[inst.type];
        auto found = cell.pin_index.find(pin_name);
        if (found == cell.pin_index.end()) return -1;
        int id = inst.nets[found->second];
        if (id < 0) return -1;
        if (id == net.zero) return 0;
        if (id == net.one) return 1;
        int d = net_driver_instance[id];
        if (d < 0) return -1;
        const CellType &dcell = lib.cells[net.instances[d].type];
        if (dcell.kind != Kind::Tie) return -1;
        return eval_code(dcell.function[net_driver_pin[id]], {}) ? 1 : 0;
    };

    std::map<std::pair<int, int>, const Code *> cell_codes;
    auto remapped = [&](const Code &code, const std::vector<int> &position) {
        Code copy = code;
        for (Term &term : copy)
            if (term.op == Term::Var) term.var = static_cast<uint16_t>(position.at(term.var));
        return copy;
    };

    std::vector<bool> frame_read(nets, false);
    auto add_gate = [&](int out, std::vector<int> in, const Code *code, int instance, std::vector<int> pin) {
        Gate gate;
        gate.out = out;
        gate.in = std::move(in);
        gate.code = code;
        gate.instance = instance;
        gate.pin = std::move(pin);
        for (size_t i = 0; i < gate.in.size(); i++) {
            int id = gate.in[i];
            if (id < nets) {
                if (clock_net[id]) fail("clock net " + net.net_names[id] + " is read as data by " +
                                        (instance >= 0 ? net.instances[instance].name : signal_names[out]));
                frame_read[id] = true;
            }
        }
        gates.push_back(std::move(gate));
    };

    root_select.clear();
    for (size_t r = 0; r < clock_roots.size(); r++) root_select.push_back(add_signal("capture " + clock_roots[r]));
    for (size_t r = 0; r < clock_roots.size(); r++)
        if (root_pulse[r]) add_gate(clock_root_net[r], {root_select[r]}, code_inverter, -1, {-1});

    std::vector<int> enable_of_gate(net.instances.size(), -1);
    std::map<std::vector<int>, int> arrival;

    for (size_t i = 0; i < net.instances.size(); i++) {
        const Instance &inst = net.instances[i];
        const CellType &cell = lib.cells[inst.type];
        int instance = static_cast<int>(i);
        if (cell.kind == Kind::Logic || cell.kind == Kind::Tie) {
            if (clock_cell[i]) continue;
            std::vector<int> position(cell.pins.size(), -1), in, pins;
            for (size_t pin = 0; pin < cell.pins.size(); pin++) {
                if (cell.output[pin]) continue;
                if (inst.nets[pin] < 0) fail(inst.name + "." + cell.pins[pin] + " is open");
                position[pin] = static_cast<int>(in.size());
                in.push_back(inst.nets[pin]);
                pins.push_back(static_cast<int>(pin));
            }
            for (size_t pin = 0; pin < cell.pins.size(); pin++) {
                if (!cell.output[pin] || inst.nets[pin] < 0) continue;
                auto key = std::make_pair(inst.type, static_cast<int>(pin));
                if (!cell_codes.count(key)) cell_codes[key] = code_of(remapped(cell.function[pin], position));
                add_gate(inst.nets[pin], in, cell_codes[key], instance, pins);
            }
        } else if (cell.kind == Kind::ClockGate) {
            int gate = inst.nets[cell.gate_pin], test = inst.nets[cell.test_pin];
            if (gate < 0 || test < 0) fail(inst.name + " has an open enable");
            int enable = add_signal("enable " + inst.name);
            enable_of_gate[i] = enable;
            clock_gate_instances.push_back(instance);
            clock_gate_enable.push_back(enable);
            add_gate(enable, {gate, test}, code_either, instance, {cell.gate_pin, cell.test_pin});
        } else if (cell.kind == Kind::Macro) {
            // The SRAM's model reads its port select A_BIST_EN and then only
            // the selected port's pins, and never reads the delay select
            // A_DLY. With A_BIST_EN tied, the other port's pins are read by
            // nothing, and the sites that reach only them are unused.
            int select = tied_value(inst, "A_BIST_EN");
            for (size_t pin = 0; pin < cell.pins.size(); pin++) {
                if (inst.nets[pin] < 0) continue;
                if (cell.output[pin]) {
                    add_gate(inst.nets[pin], {}, code_unknown, instance, {});
                    unknown_sources.push_back(inst.nets[pin]);
                } else if (!cell.clock[pin]) {
                    if (macro_pin_unread(cell.pins[pin], select)) {
                        macro_unread_pins++;
                        macro_unread_inputs.push_back(inst.nets[pin]);
                        continue;
                    }
                    macro_inputs.push_back(inst.nets[pin]);
                }
            }
        }
    }

    for (Flop &flop : flops) {
        const Instance &inst = net.instances[flop.instance];
        const CellType &cell = lib.cells[inst.type];
        flop.state = add_signal("state " + inst.name);
        flop.next = add_signal("next " + inst.name);
        for (size_t pin = 0; pin < cell.pins.size(); pin++) {
            if (!cell.output[pin] || inst.nets[pin] < 0) continue;
            add_gate(inst.nets[pin], {flop.state}, cell.inverted_output[pin] ? code_inverter : code_buffer,
                     flop.instance, {-1});
        }

        std::vector<int> key = {flop.root};
        for (int g : flop.gates) key.push_back(g);
        if (!arrival.count(key)) {
            if (flop.gates.empty()) {
                arrival[key] = root_select[flop.root];
            } else {
                int signal = add_signal("arrival " + inst.name);
                std::vector<int> in = {root_select[flop.root]};
                Code code = {{Term::Var, 0}};
                for (int g : flop.gates) {
                    in.push_back(enable_of_gate[g]);
                    code.push_back({Term::Var, static_cast<uint16_t>(in.size() - 1)});
                    code.push_back({Term::And, 0});
                }
                add_gate(signal, in, code_of(code), -1, std::vector<int>(in.size(), -1));
                arrival[key] = signal;
            }
        }

        std::vector<int> position(cell.pins.size(), -1), in, pins;
        for (size_t pin = 0; pin < cell.pins.size(); pin++) {
            if (cell.output[pin] || static_cast<int>(pin) == cell.clock_pin) continue;
            if (inst.nets[pin] < 0) fail(inst.name + "." + cell.pins[pin] + " is open");
            position[pin] = static_cast<int>(in.size());
            in.push_back(inst.nets[pin]);
            pins.push_back(static_cast<int>(pin));
        }
        uint16_t clocked = static_cast<uint16_t>(in.size()), state = static_cast<uint16_t>(in.size() + 1);
        in.push_back(arrival[key]);
        pins.push_back(-1);
        in.push_back(flop.state);
        pins.push_back(-1);
        auto key_code = std::make_pair(inst.type, -1);
        if (!cell_codes.count(key_code)) {
            Code code = remapped(cell.next_state, position);
            code.insert(code.begin(), {Term::Var, clocked});
            code.push_back({Term::And, 0});
            code.push_back({Term::Var, clocked});
            code.push_back({Term::Not, 0});
            code.push_back({Term::Var, state});
            code.push_back({Term::And, 0});
            code.push_back({Term::Or, 0});
            if (!cell.clear.empty()) {
                Code clear = remapped(cell.clear, position);
                code.insert(code.end(), clear.begin(), clear.end());
                code.push_back({Term::Not, 0});
                code.push_back({Term::And, 0});
            }
            if (!cell.preset.empty()) {
                Code preset = remapped(cell.preset, position);
                code.insert(code.end(), preset.begin(), preset.end());
                code.push_back({Term::Or, 0});
            }
            cell_codes[key_code] = code_of(code);
        }
        add_gate(flop.next, in, cell_codes[key_code], flop.instance, pins);
    }

    // Constant nets and data inputs
    for (int id : {net.zero, net.one})
        if (!net_loads[id].empty()) add_gate(id, {}, id == net.zero ? code_zero : code_one, -1, {});
    for (size_t p = 0; p < net.ports.size(); p++) {
        const Port &port = net.ports[p];
        if (port.output || root_of_port.count(port.net)) continue;
        inputs.push_back(port.net);
        input_names.push_back(port.name);
    }
    // The bench and the STIL drive every free input low in shift.
    for (size_t i = 0; i < inputs.size(); i++) {
        bool scan_in_port = false;
        for (auto [bit, p] : scan_ins) scan_in_port = scan_in_port || net.ports[p].net == inputs[i];
        if (!scan_in_port && !shift_held.count(input_names[i])) shift_held[input_names[i]] = 0;
    }
    scan_out_net.assign(nets, false);
    for (auto [bit, p] : scan_outs) scan_out_net[net.ports[p].net] = true;
    for (size_t p = 0; p < net.ports.size(); p++) {
        const Port &port = net.ports[p];
        if (!port.output || base_name(port.name) == settings.scan_out) continue;
        if (clock_net[port.net]) fail("output " + port.name + " carries a clock");
        outputs.push_back(port.net);
        output_names.push_back(port.name);
    }

    // A pulsed reset clears flops before the outputs settle, so no output
    // is compared in its capture.
    output_watch = outputs;
    std::vector<int> pulse_selects;
    for (size_t r = 0; r < clock_roots.size(); r++)
        if (root_pulse[r]) pulse_selects.push_back(root_select[r]);
    if (!pulse_selects.empty()) {
        Code any;
        for (size_t k = 0; k < pulse_selects.size(); k++) {
            any.push_back({Term::Var, static_cast<uint16_t>(k + 1)});
            if (k > 0) any.push_back({Term::Or, 0});
        }
        Code code = {{Term::Var, 0}};
        code.insert(code.end(), any.begin(), any.end());
        code.push_back({Term::Not, 0});
        code.push_back({Term::And, 0});
        code.push_back({Term::Unknown, 0});
        code.insert(code.end(), any.begin(), any.end());
        code.push_back({Term::And, 0});
        code.push_back({Term::Or, 0});
        const Code *watch = code_of(code);
        for (size_t j = 0; j < outputs.size(); j++) {
            std::vector<int> in = {outputs[j]};
            in.insert(in.end(), pulse_selects.begin(), pulse_selects.end());
            output_watch[j] = add_signal("strobe " + output_names[j]);
            add_gate(output_watch[j], in, watch, -1, std::vector<int>(in.size(), -1));
        }
    }

    // ========================================================================
    // Levels
    // ========================================================================

    driver.assign(signal_count, -1);
    for (size_t g = 0; g < gates.size(); g++) {
        if (driver[gates[g].out] >= 0) fail("signal " + signal_names[gates[g].out] + " has two frame drivers");
        driver[gates[g].out] = static_cast<int>(g);
    }
    std::vector<int> pending(gates.size(), 0);
    std::vector<std::vector<int>> readers(signal_count);
    for (size_t g = 0; g < gates.size(); g++) {
        for (int id : gates[g].in) {
            readers[id].push_back(static_cast<int>(g));
            if (driver[id] >= 0) pending[g]++;
        }
    }
    std::vector<int> order, ready;
    for (size_t g = 0; g < gates.size(); g++)
        if (pending[g] == 0) ready.push_back(static_cast<int>(g));
    std::vector<int> level(gates.size(), 0);
    while (!ready.empty()) {
        int g = ready.back();
        ready.pop_back();
        order.push_back(g);
        for (int r : readers[gates[g].out]) {
            level[r] = std::max(level[r], level[g] + 1);
            if (--pending[r] == 0) ready.push_back(r);
        }
    }
    if (order.size() != gates.size()) {
        for (size_t g = 0; g < gates.size(); g++)
            if (pending[g] > 0) fail("combinational loop through " + signal_names[gates[g].out]);
    }
    std::stable_sort(order.begin(), order.end(), [&](int a, int b) { return level[a] < level[b]; });
    std::vector<Gate> sorted;
    sorted.reserve(gates.size());
    for (int g : order) {
        sorted.push_back(std::move(gates[g]));
        sorted.back().level = level[g];
    }
    gates = std::move(sorted);
    driver.assign(signal_count, -1);
    fanout.assign(signal_count, {});
    for (size_t g = 0; g < gates.size(); g++) {
        driver[gates[g].out] = static_cast<int>(g);
        for (int id : gates[g].in) fanout[id].push_back(static_cast<int>(g));
    }

    // Frame inputs must be driven in the frame or be sources.
    std::set<int> source_set(inputs.begin(), inputs.end());
    for (const Flop &flop : flops) source_set.insert(flop.state);
    for (int s : root_select) source_set.insert(s);
    for (size_t g = 0; g < gates.size(); g++)
        for (int id : gates[g].in)
            if (driver[id] < 0 && !source_set.count(id))
                fail("frame signal " + signal_names[id] + " has no driver");

    // ========================================================================
    // Unknowns and observation
    // ========================================================================

    sources = inputs;
    for (const Flop &flop : flops)
        if (flop.chain >= 0) sources.push_back(flop.state);
    for (int s : root_select) sources.push_back(s);
    source_index.assign(signal_count, -1);
    for (size_t s = 0; s < sources.size(); s++) source_index[sources[s]] = static_cast<int>(s);

    may_be_unknown.assign(signal_count, false);
    for (const Flop &flop : flops)
        if (flop.chain < 0) may_be_unknown[flop.state] = true;
    for (const Gate &gate : gates) {
        bool unknown = false;
        for (const Term &term : *gate.code)
            if (term.op == Term::Unknown) unknown = true;
        for (int id : gate.in) unknown = unknown || may_be_unknown[id];
        may_be_unknown[gate.out] = unknown;
    }
    observed.assign(signal_count, false);
    for (const Flop &flop : flops)
        if (flop.chain >= 0) observed[flop.next] = true;
    for (int id : output_watch) observed[id] = true;
}
