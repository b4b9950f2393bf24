// ============================================================================
// output.cpp
// STIL, bench vectors, fault list and report
// ============================================================================

#include "atpg.h"

#include <sys/stat.h>

#include <algorithm>
#include <cstdio>
#include <fstream>
#include <iomanip>
#include <set>
#include <sstream>

namespace {

uint64_t mix(uint64_t x) {
    x += 0x9e3779b97f4a7c15ull;
    x = (x ^ (x >> 30)) * 0xbf58476d1ce4e5b9ull;
    x = (x ^ (x >> 27)) * 0x94d049bb133111ebull;
    return x ^ (x >> 31);
}

std::string base_name(const std::string &port) {
    size_t bracket = port.find('[');
    return bracket == std::string::npos ? port : port.substr(0, bracket);
}

std::string quoted(const std::string &name) {
    std::string plain = name;
    if (!plain.empty() && plain[0] == '\\') plain = plain.substr(1);
    while (!plain.empty() && plain.back() == ' ') plain.pop_back();
    return "\"" + plain + "\"";
}

std::string hex_of(const std::vector<uint8_t> &bits) {
    std::string text;
    int digits = static_cast<int>((bits.size() + 3) / 4);
    for (int d = digits - 1; d >= 0; d--) {
        int value = 0;
        for (int b = 0; b < 4; b++) {
            size_t index = static_cast<size_t>(d) * 4 + b;
            if (index < bits.size() && bits[index]) value |= 1 << b;
        }
        text += "0123456789abcdef"[value];
    }
    return text;
}

std::string percent(long long part, long long whole) {
    if (whole <= 0) return "n/a";
    char buffer[32];
    snprintf(buffer, sizeof buffer, "%.2f %%", 100.0 * static_cast<double>(part) / static_cast<double>(whole));
    return buffer;
}

std::ofstream open_out(const std::string &path) {
    std::ofstream out(path);
    if (!out) fail("cannot write " + path);
    return out;
}

}  // namespace

// ============================================================================
// Expected values
// ============================================================================

void Outputs::expect() {
    const auto &patterns = generator.patterns;
    captured.assign(patterns.size(), {});
    observed.assign(patterns.size(), {});
    Simulator simulator(model);
    for (size_t start = 0; start < patterns.size(); start += 64) {
        PatternBlock block;
        block.load(model, patterns, start);
        simulator.simulate(block);
        for (int b = 0; b < block.count; b++) {
            uint64_t bit = 1ull << b;
            auto value = [&](int signal) -> uint8_t {
                const Value &v = simulator.good[signal];
                return (v.one & bit) ? 1 : (v.zero & bit) ? 0 : 2;
            };
            auto &flops = captured[start + b];
            flops.resize(model.flops.size(), 2);
            for (size_t f = 0; f < model.flops.size(); f++)
                if (model.flops[f].chain >= 0) flops[f] = value(model.flops[f].next);
            for (int id : model.output_watch) observed[start + b].push_back(value(id));
        }
    }
}

// ============================================================================
// Shift data
// ============================================================================

namespace {

struct ShiftData {
    int longest = 0;
    // per bench pattern (0 is the chain test): state loaded and state unloaded
    std::vector<std::vector<uint8_t>> load_state, unload_state;
};

ShiftData shift_data(const Model &model, const Generator &generator, const ChainTest &chain_test,
                     const std::vector<std::vector<uint8_t>> &captured) {
    ShiftData data;
    for (const Chain &chain : model.chains) data.longest = std::max<int>(data.longest, static_cast<int>(chain.cells.size()));
    std::vector<uint8_t> flush(model.flops.size(), 2);
    for (size_t k = 0; k < model.chains.size(); k++)
        for (size_t p = 0; p < model.chains[k].cells.size(); p++) flush[model.chains[k].cells[p].flop] = chain_test.state[k][p];
    data.load_state.push_back(flush);
    data.unload_state.push_back(flush);
    for (size_t i = 0; i < generator.patterns.size(); i++) {
        std::vector<uint8_t> load(model.flops.size(), 2);
        for (size_t f = 0; f < model.flops.size(); f++)
            if (model.flops[f].chain >= 0)
                load[f] = generator.patterns[i].value[model.source_index[model.flops[f].state]];
        data.load_state.push_back(load);
        data.unload_state.push_back(captured[i]);
    }
    return data;
}

// scan_in value of chain k at shift cycle c: the first bit goes farthest.
int load_bit(const Model &model, const ShiftData &data, size_t pattern, size_t k, int cycle) {
    const Chain &chain = model.chains[k];
    int length = static_cast<int>(chain.cells.size());
    int position = data.longest - 1 - cycle;
    if (position >= length) return 0;
    const ScanCell &cell = chain.cells[position];
    return data.load_state[pattern][cell.flop] ^ (cell.invert_in ? 1 : 0);
}

// scan_out value of chain k at the strobe before shift edge c, 2 when not compared.
int unload_bit(const Model &model, const ShiftData &data, size_t pattern, size_t k, int cycle) {
    const Chain &chain = model.chains[k];
    int length = static_cast<int>(chain.cells.size());
    if (cycle >= length) return 2;
    const ScanCell &cell = chain.cells[length - 1 - cycle];
    int value = data.unload_state[pattern][cell.flop];
    return value == 2 ? 2 : value ^ (cell.invert_out ? 1 : 0);
}

}  // namespace

// ============================================================================
// STIL
// ============================================================================

void Outputs::write_stil(const std::string &path) const {
    const Netlist &net = *model.netlist;
    ShiftData data = shift_data(model, generator, chain_test, captured);
    std::ofstream out = open_out(path);
    out << "STIL 1.0;\n\n";
    out << "Header {\n    Title \"" << net.top << (transition ? " transition-delay" : " stuck-at")
        << " scan patterns\";\n    Source \"" << netlist_path << "\";\n}\n\n";

    out << "Signals {\n";
    for (const Port &port : net.ports)
        out << "    " << quoted(port.name) << " " << (port.output ? "Out" : "In") << ";\n";
    out << "}\n\n";

    auto group = [&](const std::vector<std::string> &names) {
        std::string text;
        for (const auto &name : names) text += (text.empty() ? "" : " + ") + quoted(name);
        return "'" + text + "'";
    };
    std::vector<std::string> all_inputs, all_outputs, scan_ins, scan_outs, clocks, pulses;
    for (size_t r = 0; r < model.clock_roots.size(); r++)
        (model.root_pulse[r] ? pulses : clocks).push_back(model.clock_roots[r]);
    for (const Port &port : net.ports) (port.output ? all_outputs : all_inputs).push_back(port.name);
    for (const Chain &chain : model.chains) scan_ins.push_back(chain.scan_in), scan_outs.push_back(chain.scan_out);
    out << "SignalGroups {\n";
    out << "    \"all_inputs\" = " << group(all_inputs) << ";\n";
    out << "    \"all_outputs\" = " << group(all_outputs) << ";\n";
    std::vector<std::string> free_inputs;
    for (const auto &name : model.input_names)
        if (!model.held.count(name)) free_inputs.push_back(name);
    out << "    \"_pi\" = " << group(free_inputs) << ";\n";
    out << "    \"_po\" = " << group(model.output_names) << ";\n";
    out << "    \"_si\" = " << group(scan_ins) << " { ScanIn; }\n";
    out << "    \"_so\" = " << group(scan_outs) << " { ScanOut; }\n";
    out << "    \"_clocks\" = " << group(clocks) << ";\n";
    if (!pulses.empty()) out << "    \"_pulses\" = " << group(pulses) << ";\n";
    out << "}\n\n";

    out << "ScanStructures {\n";
    for (size_t k = 0; k < model.chains.size(); k++) {
        const Chain &chain = model.chains[k];
        out << "    ScanChain \"chain" << k << "\" {\n";
        out << "        ScanLength " << chain.cells.size() << ";\n";
        out << "        ScanIn " << quoted(chain.scan_in) << ";\n";
        out << "        ScanOut " << quoted(chain.scan_out) << ";\n";
        out << "        ScanInversion " << (chain.cells.back().invert_out ? 1 : 0) << ";\n";
        out << "        ScanMasterClock " << quoted(chain.clock) << ";\n";
        out << "        ScanCells";
        for (const ScanCell &cell : chain.cells) {
            out << "\n            " << (cell.invert_in ? "! " : "")
                << quoted(net.instances[model.flops[cell.flop].instance].name);
        }
        out << ";\n    }\n";
    }
    out << "}\n\n";

    int period = static_cast<int>(shift_ns);
    out << "Timing {\n    WaveformTable \"_shift_\" {\n        Period '" << period << "ns';\n        Waveforms {\n";
    out << "            \"all_inputs\" { 01 { '0ns' D/U; } }\n";
    out << "            \"all_outputs\" { LHX { '0ns' X; '" << period / 4 << "ns' L/H/X; } }\n";
    out << "            \"_clocks\" { P { '0ns' D; '" << period / 2 << "ns' U; } }\n";
    if (!pulses.empty()) out << "            \"_pulses\" { 1N { '0ns' U; '" << period / 2 << "ns' U/D; } }\n";
    out << "        }\n    }\n";
    // Launch and capture vectors of one functional period each, so that the
    // two rising edges are one period apart
    if (transition) {
        char launch[64];
        snprintf(launch, sizeof launch, "'%.2fns'", transition->period_ns);
        char rise[64];
        snprintf(rise, sizeof rise, "'%.2fns'", transition->period_ns / 2);
        out << "    WaveformTable \"_launch_\" {\n        Period " << launch << ";\n        Waveforms {\n";
        out << "            \"all_inputs\" { 01 { '0ns' D/U; } }\n";
        out << "            \"all_outputs\" { X { '0ns' X; } }\n";
        out << "            \"_clocks\" { 0P { '0ns' D; " << rise << " D/U; } }\n";
        out << "        }\n    }\n";
    }
    out << "}\n\n";

    // Held ports in shift and capture
    // Capture holds scan_in low, as the fault model assumes.
    auto held_values = [&](const std::map<std::string, int> &held) {
        std::string text;
        for (const auto &[name, value] : held) text += " " + quoted(name) + " = " + std::to_string(value) + ";";
        return text;
    };
    // A pulsed reset falls at the clock edge time and rises with the next vector.
    auto roots = [&](int active) {
        std::string text;
        for (size_t r = 0; r < model.clock_roots.size(); r++) {
            const char *value = model.root_pulse[r] ? (static_cast<int>(r) == active ? "N" : "1")
                                                     : (static_cast<int>(r) == active ? "P" : "0");
            text += " " + quoted(model.clock_roots[r]) + " = " + value + ";";
        }
        return text;
    };
    out << "Procedures {\n";
    out << "    \"load_unload\" {\n        W \"_shift_\";\n        C {" << held_values(model.shift_held) << roots(-1);
    out << " }\n        Shift { V { \"_si\" = #; \"_so\" = #;";
    for (const auto &c : clocks) out << " " << quoted(c) << " = P;";
    out << " } }\n    }\n";
    for (size_t r = 0; r < model.clock_roots.size(); r++) {
        if (transition) {
            if (static_cast<int>(r) != model.launch_root) continue;
            out << "    \"capture_" << model.clock_roots[r] << "\" {\n        W \"_shift_\";\n        V {"
                << held_values(model.held) << " \"_pi\" = #;" << roots(-1) << " }\n";
            out << "        W \"_launch_\";\n";
            out << "        V {" << roots(static_cast<int>(r)) << " }\n";
            out << "        V {" << roots(static_cast<int>(r)) << " }\n";
            out << "    }\n";
            continue;
        }
        out << "    \"capture_" << model.clock_roots[r] << "\" {\n        W \"_shift_\";\n        V {"
            << held_values(model.held) << " \"_pi\" = #;" << (model.root_pulse[r] ? "" : " \"_po\" = #;")
            << roots(static_cast<int>(r));
        out << " }\n    }\n";
    }
    out << "}\n\n";

    out << "MacroDefs {\n    \"test_setup\" {\n        W \"_shift_\";\n        V {" << held_values(model.shift_held)
        << roots(-1);
    out << " }\n    }\n}\n\n";

    // Each load_unload unloads the state the pattern before it left behind.
    auto chain_string = [&](size_t pattern, size_t k, bool load) {
        std::string text;
        for (int c = 0; c < data.longest; c++) {
            if (load) {
                text += static_cast<char>('0' + load_bit(model, data, pattern, k, c));
            } else {
                int v = unload_bit(model, data, pattern, k, c);
                text += v == 2 ? 'X' : v ? 'H' : 'L';
            }
        }
        return text;
    };
    out << "Pattern \"_pattern_\" {\n    W \"_shift_\";\n    Macro \"test_setup\";\n";
    size_t total = data.load_state.size();
    for (size_t p = 0; p <= total; p++) {
        out << "    \"pattern " << p << "\": Call \"load_unload\" {\n";
        for (size_t k = 0; k < model.chains.size(); k++) {
            if (p > 0) out << "        " << quoted(model.chains[k].scan_out) << " = " << chain_string(p - 1, k, false) << ";\n";
            if (p < total) out << "        " << quoted(model.chains[k].scan_in) << " = " << chain_string(p, k, true) << ";\n";
        }
        out << "    }\n";
        if (p == 0 || p == total) continue;
        const Pattern &pattern = generator.patterns[p - 1];
        std::string pi, po;
        for (size_t i = 0; i < model.inputs.size(); i++)
            if (!model.held.count(model.input_names[i]))
                pi += static_cast<char>('0' + pattern.value[model.source_index[model.inputs[i]]]);
        for (uint8_t v : observed[p - 1]) po += v == 2 ? 'X' : v ? 'H' : 'L';
        out << "    Call \"capture_" << model.clock_roots[pattern.root] << "\" { \"_pi\" = " << pi << ";";
        if (!model.root_pulse[pattern.root] && !transition) out << " \"_po\" = " << po << ";";
        out << " }\n";
    }
    out << "}\n";
}

// ============================================================================
// Bench vectors
// ============================================================================

void Outputs::write_vectors() const {
    const Netlist &net = *model.netlist;
    ShiftData data = shift_data(model, generator, chain_test, captured);
    size_t total = data.load_state.size();
    size_t chains = model.chains.size();

    std::ofstream load = open_out(directory + "/atpg_load.hex");
    std::ofstream expect = open_out(directory + "/atpg_expect.hex");
    std::ofstream care = open_out(directory + "/atpg_care.hex");
    for (size_t p = 0; p < total; p++) {
        for (int c = 0; c < data.longest; c++) {
            std::vector<uint8_t> l(chains), e(chains), m(chains);
            for (size_t k = 0; k < chains; k++) {
                l[k] = static_cast<uint8_t>(load_bit(model, data, p, k, c));
                int v = unload_bit(model, data, p, k, c);
                e[k] = v == 1;
                m[k] = v != 2;
            }
            load << hex_of(l) << "\n";
            expect << hex_of(e) << "\n";
            care << hex_of(m) << "\n";
        }
    }

    std::ofstream pi = open_out(directory + "/atpg_pi.hex");
    std::ofstream po = open_out(directory + "/atpg_po.hex");
    std::ofstream po_care = open_out(directory + "/atpg_po_care.hex");
    std::ofstream clock = open_out(directory + "/atpg_clock.hex");
    for (size_t p = 0; p < total; p++) {
        std::vector<uint8_t> in(model.inputs.size(), 0), e(model.outputs.size(), 0), m(model.outputs.size(), 0);
        int root = 0;
        if (p > 0) {
            const Pattern &pattern = generator.patterns[p - 1];
            for (size_t i = 0; i < model.inputs.size(); i++) in[i] = pattern.value[model.source_index[model.inputs[i]]];
            for (size_t j = 0; j < model.outputs.size() && !transition; j++) {
                e[j] = observed[p - 1][j] == 1;
                m[j] = observed[p - 1][j] != 2;
            }
            root = pattern.root + 1;
        }
        pi << hex_of(in) << "\n";
        po << hex_of(e) << "\n";
        po_care << hex_of(m) << "\n";
        clock << root << "\n";
    }

    // Bench parameters and the instance of the netlist
    std::ofstream bench = open_out(directory + "/atpg_bench.svh");
    bench << "// Generated by scripts/atpg from " << netlist_path << ", do not edit\n";
    bench << "localparam int CHAINS   = " << chains << ";\n";
    bench << "localparam int LONGEST  = " << data.longest << ";\n";
    bench << "localparam int PATTERNS = " << total << ";\n";
    bench << "localparam int PI_BITS  = " << model.inputs.size() << ";\n";
    bench << "localparam int PO_BITS  = " << std::max<size_t>(1, model.outputs.size()) << ";\n";
    bench << "localparam int ROOTS    = " << model.clock_roots.size() << ";\n";
    bench << "localparam real SHIFT_NS = " << std::fixed << std::setprecision(1) << shift_ns << ";\n";
    if (transition)
        bench << "`define ATPG_LAUNCH_NS " << std::setprecision(2) << transition->period_ns << std::setprecision(1) << "\n";
    std::vector<uint8_t> shift_pi(model.inputs.size(), 0);
    for (size_t i = 0; i < model.inputs.size(); i++) {
        auto found = model.shift_held.find(model.input_names[i]);
        if (found != model.shift_held.end()) shift_pi[i] = static_cast<uint8_t>(found->second);
    }
    bench << "localparam logic [PI_BITS-1:0] SHIFT_PI = " << model.inputs.size() << "'h" << hex_of(shift_pi) << ";\n";
    bench << "localparam int SCAN_IN_BIT [CHAINS] = '{";
    for (size_t k = 0; k < chains; k++) {
        int bit = -1;
        for (size_t i = 0; i < model.inputs.size(); i++)
            if (model.input_names[i] == model.chains[k].scan_in) bit = static_cast<int>(i);
        bench << (k ? ", " : "") << bit;
    }
    bench << "};\n";
    std::vector<uint8_t> shift_clocks(model.clock_roots.size(), 0);
    for (size_t r = 0; r < model.clock_roots.size(); r++) shift_clocks[r] = !model.root_pulse[r];
    bench << "localparam logic [ROOTS-1:0] SHIFT_CLOCKS = " << model.clock_roots.size() << "'h" << hex_of(shift_clocks)
          << ";\n";
    bench << "localparam string ROOT_NAME [ROOTS] = '{";
    for (size_t r = 0; r < model.clock_roots.size(); r++) bench << (r ? ", " : "") << "\"" << model.clock_roots[r] << "\"";
    bench << "};\n\n";

    std::map<std::string, std::vector<std::string>> connection;
    std::vector<std::string> order;
    for (const Port &port : net.ports) {
        std::string base = base_name(port.name);
        if (!connection.count(base)) order.push_back(base);
        std::string source;
        if (port.output) {
            auto at = std::find(model.output_names.begin(), model.output_names.end(), port.name);
            if (at != model.output_names.end()) {
                source = "po_value[" + std::to_string(at - model.output_names.begin()) + "]";
            } else {
                for (size_t k = 0; k < chains; k++)
                    if (model.chains[k].scan_out == port.name) source = "so_value[" + std::to_string(k) + "]";
            }
        } else {
            auto at = std::find(model.input_names.begin(), model.input_names.end(), port.name);
            if (at != model.input_names.end()) {
                source = "pi_value[" + std::to_string(at - model.input_names.begin()) + "]";
            } else {
                for (size_t r = 0; r < model.clock_roots.size(); r++)
                    if (model.clock_roots[r] == port.name)
                        source = (model.root_pulse[r] ? "~clock_drive[" : "clock_drive[") + std::to_string(r) + "]";
            }
        }
        if (source.empty()) fail("port " + port.name + " has no place in the bench");
        connection[base].push_back(source);
    }
    bench << "`define ATPG_DUT \\\n    " << net.top << " dut ( \\\n";
    for (size_t i = 0; i < order.size(); i++) {
        const auto &bits = connection[order[i]];
        std::string text = bits.size() == 1 ? bits[0] : "{";
        if (bits.size() > 1) {
            for (size_t b = 0; b < bits.size(); b++) text += (b ? ", " : "") + bits[b];
            text += "}";
        }
        bench << "        ." << order[i] << "(" << text << ")" << (i + 1 < order.size() ? "," : "") << " \\\n";
    }
    bench << "        `ATPG_EXTRA_PORTS \\\n    );\n";
}

// ============================================================================
// Planted faults
// ============================================================================

void Outputs::write_checks() const {
    const Netlist &net = *model.netlist;
    const Library &lib = *model.library;
    std::vector<int> capture, chain;
    for (int h : list.heads) {
        const Fault &fault = list.faults[h];
        if (fault.cls == FaultClass::Detected) capture.push_back(h);
        if (fault.cls == FaultClass::ChainDetected) chain.push_back(h);
    }
    auto draw = [&](std::vector<int> pool, int count, uint64_t salt) {
        for (size_t i = pool.size(); i > 1; i--) {
            size_t j = mix(seed * 7919 + salt + i) % i;
            std::swap(pool[i - 1], pool[j]);
        }
        if (static_cast<int>(pool.size()) > count) pool.resize(count);
        return pool;
    };
    // Two faults of one pin would need two plants on one wire.
    auto unique_pins = [&](std::vector<int> pool) {
        std::set<std::pair<int, int>> seen;
        std::vector<int> kept;
        for (int h : pool)
            if (seen.insert({list.faults[h].instance, list.faults[h].pin}).second) kept.push_back(h);
        return kept;
    };
    std::vector<int> picked = unique_pins(draw(capture, checks * 2, 1));
    if (static_cast<int>(picked.size()) > checks) picked.resize(checks);
    std::vector<int> picked_chain = unique_pins(draw(chain, chain_checks * 2, 2));
    if (static_cast<int>(picked_chain.size()) > chain_checks) picked_chain.resize(chain_checks);
    std::vector<int> picked_shift = unique_pins(draw(shift_caught, shift_checks * 2, 3));
    if (static_cast<int>(picked_shift.size()) > shift_checks) picked_shift.resize(shift_checks);
    std::set<std::pair<int, int>> used;
    std::vector<std::pair<int, int>> entries;   // fault, bench pattern
    for (int h : picked) entries.push_back({h, list.faults[h].detected_by + 1}), used.insert({list.faults[h].instance, list.faults[h].pin});
    for (const auto *pool : {&picked_shift, &picked_chain})
        for (int h : *pool)
            if (used.insert({list.faults[h].instance, list.faults[h].pin}).second) entries.push_back({h, 0});

    write_check_files(directory, entries);

    // Faults detected only by the proof by contradiction, on the chain test,
    // for a simulation from a random start with no unknown value
    std::vector<int> picked_proof = unique_pins(draw(shift_proved, proof_checks * 2, 4));
    if (static_cast<int>(picked_proof.size()) > proof_checks) picked_proof.resize(proof_checks);
    std::vector<std::pair<int, int>> proof_entries;
    for (int h : picked_proof) proof_entries.push_back({h, 0});
    mkdir((directory + "/proof").c_str(), 0755);
    write_check_files(directory + "/proof", proof_entries);
}

// The faults are planted by netlist_plant.py in a copy of the netlist, each
// behind bit i of a new input port atpg_plant. A force on a cell's input port
// would reach the whole net in the simulator.
void Outputs::write_check_files(const std::string &folder, const std::vector<std::pair<int, int>> &entries) const {
    const Netlist &net = *model.netlist;
    const Library &lib = *model.library;
    std::ofstream out = open_out(folder + "/atpg_checks.svh");
    std::ofstream listing = open_out(folder + "/atpg_checks.txt");
    out << "// Generated by scripts/atpg from " << netlist_path << ", do not edit\n";
    out << "localparam int CHECKS = " << entries.size() << ";\n";
    out << "localparam int CHECK_PATTERN [CHECKS] = '{";
    for (size_t i = 0; i < entries.size(); i++) out << (i ? ", " : "") << entries[i].second;
    out << "};\n";
    for (size_t i = 0; i < entries.size(); i++) {
        const Fault &fault = list.faults[entries[i].first];
        const Instance &inst = net.instances[fault.instance];
        const CellType &cell = lib.cells[inst.type];
        std::string where = cell.output[fault.pin] ? "net " + net.net_names[inst.nets[fault.pin]]
                                                   : "pin " + inst.name + (inst.name.back() == ' ' ? "" : " ") + cell.pins[fault.pin];
        std::string kind = transition ? (fault.stuck ? "slow-to-fall" : "slow-to-rise")
                                      : "stuck-at-" + std::to_string(fault.stuck);
        listing << i << " " << class_name(fault.cls) << " pattern " << entries[i].second << " " << kind << " "
                << where << "\n";
    }
}

// ============================================================================
// Fault list
// ============================================================================

void Outputs::write_faults(const std::string &path) const {
    const Netlist &net = *model.netlist;
    const Library &lib = *model.library;
    std::vector<int> members(list.faults.size(), 0);
    for (const Fault &fault : list.faults) members[fault.representative]++;
    std::ofstream out = open_out(path);
    out << "# class stuck cell pin pattern members\n";
    for (int h : list.heads) {
        const Fault &fault = list.faults[h];
        const Instance &inst = net.instances[fault.instance];
        std::string name = inst.name;
        while (!name.empty() && name.back() == ' ') name.pop_back();
        out << class_name(fault.cls) << (transition ? (fault.stuck ? " stf" : " str") : fault.stuck ? " sa1" : " sa0")
            << " " << name << " "
            << lib.cells[inst.type].pins[fault.pin] << " "
            << (fault.cls == FaultClass::Detected ? fault.detected_by + 1 : fault.cls == FaultClass::ChainDetected ? 0 : -1)
            << " " << members[h] << "\n";
    }
}

// ============================================================================
// Report
// ============================================================================

void Outputs::write_report(const std::string &path, double seconds, const Structure &structure) const {
    const Netlist &net = *model.netlist;
    const Library &lib = *model.library;
    std::map<FaultClass, long long> collapsed, full;
    long long all_collapsed = 0, all_full = 0;
    for (int h : list.heads) collapsed[list.faults[h].cls]++, all_collapsed++;
    long long macro_faults = 0;
    for (const Fault &fault : list.faults) {
        if (lib.cells[net.instances[fault.instance].type].kind == Kind::Macro) {
            macro_faults++;
            continue;
        }
        full[list.faults[fault.representative].cls]++;
        all_full++;
    }
    auto coverage = [&](std::map<FaultClass, long long> &counts, long long all) {
        long long detected = counts[FaultClass::Detected] + counts[FaultClass::ChainDetected] +
                             counts[FaultClass::MemoryDetected];
        long long testable = all - counts[FaultClass::Redundant] - counts[FaultClass::Tied] - counts[FaultClass::Unused];
        return std::make_pair(percent(detected, testable), percent(detected, all));
    };
    auto [test_collapsed, fault_collapsed] = coverage(collapsed, all_collapsed);
    auto [test_full, fault_full] = coverage(full, all_full);

    int longest = 0, flops = 0;
    for (const Chain &chain : model.chains) longest = std::max<int>(longest, static_cast<int>(chain.cells.size())), flops += static_cast<int>(chain.cells.size());
    long long loads = static_cast<long long>(generator.patterns.size()) + 2;    // chain test, patterns, last unload
    long long shift_cycles = loads * longest;
    long long capture_cycles = static_cast<long long>(generator.patterns.size());
    double test_ms = static_cast<double>(shift_cycles + capture_cycles) * shift_ns * 1e-6;

    std::ofstream out = open_out(path);
    char line[256];
    out << "Stuck-at test of " << net.top << "\n";
    out << "netlist " << netlist_path << "\n\n";
    out << "Design\n";
    snprintf(line, sizeof line, "  %-28s %d\n", "cells", static_cast<int>(net.instances.size()));
    out << line;
    snprintf(line, sizeof line, "  %-28s %d in %d chains, longest %d\n", "scan flip-flops", flops,
             static_cast<int>(model.chains.size()), longest);
    out << line;
    for (size_t k = 0; k < model.chains.size(); k++) {
        snprintf(line, sizeof line, "  chain %-22zu %5zu on %s, %s to %s\n", k, model.chains[k].cells.size(),
                 model.chains[k].clock.c_str(), model.chains[k].scan_in.c_str(), model.chains[k].scan_out.c_str());
        out << line;
    }
    int unchained = 0;
    for (const Flop &flop : model.flops) unchained += flop.chain < 0;
    snprintf(line, sizeof line, "  %-28s %d\n", "flip-flops in no chain", unchained);
    out << line;
    snprintf(line, sizeof line, "  %-28s %zu\n", "clock gates", model.clock_gate_instances.size());
    out << line;
    snprintf(line, sizeof line, "  %-28s %zu\n", "macro outputs (unknown)", model.unknown_sources.size());
    out << line;
    snprintf(line, sizeof line, "  %-28s %lld (not counted)\n", "faults on macro pins", macro_faults);
    out << line << "\n";

    out << "Faults                           collapsed   uncollapsed\n";
    const FaultClass order[] = {FaultClass::Detected, FaultClass::ChainDetected, FaultClass::MemoryDetected,
                                FaultClass::Redundant, FaultClass::Tied, FaultClass::Unused, FaultClass::Blocked,
                                FaultClass::Constrained, FaultClass::ShiftOnly, FaultClass::Undecided,
                                FaultClass::Open};
    const char *label[] = {"detected in capture", "detected by the chain test", "detected by the memory test",
                           "redundant (proved)", "tied", "unused", "blocked by macros",
                           "untestable in the protocol", "shift effect not detected", "undecided", "left open"};
    for (size_t i = 0; i < sizeof order / sizeof order[0]; i++) {
        snprintf(line, sizeof line, "  %-30s %9lld %13lld\n", label[i], collapsed[order[i]], full[order[i]]);
        out << line;
    }
    snprintf(line, sizeof line, "  %-30s %9lld %13lld\n", "all", all_collapsed, all_full);
    out << line << "\n";
    snprintf(line, sizeof line, "  %-30s %9s %13s\n", "test coverage", test_collapsed.c_str(), test_full.c_str());
    out << line;
    snprintf(line, sizeof line, "  %-30s %9s %13s\n", "fault coverage", fault_collapsed.c_str(), fault_full.c_str());
    out << line;
    // The scan patterns' own share, without the memory self-test
    std::map<FaultClass, long long> scan_collapsed = collapsed, scan_full = full;
    scan_collapsed[FaultClass::Blocked] += scan_collapsed[FaultClass::MemoryDetected];
    scan_collapsed[FaultClass::MemoryDetected] = 0;
    scan_full[FaultClass::Blocked] += scan_full[FaultClass::MemoryDetected];
    scan_full[FaultClass::MemoryDetected] = 0;
    auto [scan_test_collapsed, scan_fault_collapsed] = coverage(scan_collapsed, all_collapsed);
    auto [scan_test_full, scan_fault_full] = coverage(scan_full, all_full);
    snprintf(line, sizeof line, "  %-30s %9s %13s\n", "scan alone, test coverage", scan_test_collapsed.c_str(),
             scan_test_full.c_str());
    out << line << "\n";

    out << "Patterns\n";
    snprintf(line, sizeof line, "  %-28s %zu, after %d random kept and %d from SAT, %d dropped in compaction\n",
             "capture patterns", generator.patterns.size(), generator.random_kept, generator.sat_patterns,
             generator.dropped_by_compaction);
    out << line;
    std::map<int, int> per_root;
    for (const Pattern &p : generator.patterns) per_root[p.root]++;
    for (auto [root, count] : per_root) {
        snprintf(line, sizeof line, "  %-28s %d\n", ("capture on " + model.clock_roots[root]).c_str(), count);
        out << line;
    }
    snprintf(line, sizeof line, "  %-28s %lld of %d cycles (chain test, patterns, last unload)\n", "loads and unloads",
             loads, longest);
    out << line;
    snprintf(line, sizeof line, "  %-28s %lld shift + %lld capture cycles at %.0f ns = %.3f ms\n", "test time",
             shift_cycles, capture_cycles, shift_ns, test_ms);
    out << line << "\n";

    out << "Run\n";
    snprintf(line, sizeof line, "  %-28s %.1f s on %d threads\n", "generation", seconds, generator.threads);
    out << line;
    snprintf(line, sizeof line, "  %-28s %.1f s, %d blocks of 64\n", "random patterns", generator.random_seconds,
             generator.random_blocks);
    out << line;
    snprintf(line, sizeof line, "  %-28s %.1f s, %s, %d faults targeted, %d solver calls, %d left at %ld conflicts\n",
             "SAT", generator.sat_seconds, generator.solver.c_str(), generator.targeted, generator.sat_calls,
             generator.timeouts, generator.sat_conflicts);
    out << line;
    snprintf(line, sizeof line, "  %-28s %d calls stopped by the %.0f s wall-clock limit\n", "SAT time limit",
             generator.wall_stops, generator.sat_timeout);
    out << line;
    snprintf(line, sizeof line, "  %-28s %.1f s\n", "compaction and grading", generator.final_seconds);
    out << line;
    snprintf(line, sizeof line, "  %-28s %d missed by their own pattern, %d lost in grading, %d proofs contradicted\n",
             "consistency", generator.sat_missed, generator.demoted, generator.contradictions);
    out << line;
    snprintf(line, sizeof line, "  %-28s %d faults settled on the chain test\n", "chain test",
             structure.chain_checked);
    out << line;
    snprintf(line, sizeof line, "  %-28s %d faults stuck at a constant of the logic or the protocol\n",
             "ternary proofs", structure.constant_proofs);
    out << line;
    snprintf(line, sizeof line, "  %-28s %.1f s, %d faults that upset the shift, %d detected, %d of them by contradiction\n",
             "chain test simulation", structure.shift_seconds, structure.shift_simulated, structure.shift_detected,
             structure.shift_contradicted);
    out << line;
    snprintf(line, sizeof line, "  %-28s %d macro input pins unread by the macro's model, %d unused faults reach them\n",
             "macro model", model.macro_unread_pins, structure.unread_unused);
    out << line;
    if (structure.memory_listed >= 0)
        snprintf(line, sizeof line, "  %-28s %d tie faults on SRAM pins simulated, %d flagged, %d of them blocked in scan\n",
                 "memory self-test", structure.memory_listed, structure.memory_flagged, structure.memory_detected);
    else
        snprintf(line, sizeof line, "  %-28s not simulated\n", "memory self-test");
    out << line;
}

void Outputs::write_all(double seconds, const Structure &structure) {
    shift_caught = structure.shift_caught;
    shift_proved = structure.shift_proved;
    expect();
    write_stil(directory + "/" + model.netlist->top + ".stil");
    write_vectors();
    write_checks();
    write_faults(directory + "/faults.txt");
    if (transition) write_transition_report(directory + "/report.txt", seconds);
    else write_report(directory + "/report.txt", seconds, structure);
}

// ============================================================================
// Transition report
// ============================================================================

void Outputs::write_transition_report(const std::string &path, double seconds) const {
    const Netlist &net = *model.netlist;
    const Library &lib = *model.library;
    std::map<FaultClass, long long> collapsed, full;
    long long all_collapsed = 0, all_full = 0;
    for (int h : list.heads) collapsed[list.faults[h].cls]++, all_collapsed++;
    for (const Fault &fault : list.faults) {
        if (lib.cells[net.instances[fault.instance].type].kind == Kind::Macro) continue;
        full[list.faults[fault.representative].cls]++;
        all_full++;
    }
    auto testable = [&](std::map<FaultClass, long long> &counts, long long all) {
        return all - counts[FaultClass::Redundant] - counts[FaultClass::Tied] - counts[FaultClass::Unused];
    };
    auto logic = [&](std::map<FaultClass, long long> &counts, long long all) {
        return testable(counts, all) - counts[FaultClass::ClockNetwork] - counts[FaultClass::ScanPath];
    };

    int longest = 0, flops = 0;
    for (const Chain &chain : model.chains) longest = std::max<int>(longest, static_cast<int>(chain.cells.size())), flops += static_cast<int>(chain.cells.size());
    long long loads = static_cast<long long>(generator.patterns.size()) + 2;
    long long shift_cycles = loads * longest;
    long long captures = static_cast<long long>(generator.patterns.size());
    double period = transition->period_ns;
    double test_ms = (static_cast<double>(shift_cycles + captures) * shift_ns + captures * 2 * period) * 1e-6;
    std::string clock = model.clock_roots[model.launch_root];
    std::string others;
    for (size_t r = 0; r < model.clock_roots.size(); r++)
        if (static_cast<int>(r) != model.launch_root) others += (others.empty() ? "" : ", ") + model.clock_roots[r];

    std::ofstream out = open_out(path);
    char line[256];
    out << "Transition-delay test of " << net.top << ", launch on capture\n";
    out << "netlist " << netlist_path << "\n\n";
    out << "Design\n";
    snprintf(line, sizeof line, "  %-28s %d\n", "cells", static_cast<int>(net.instances.size()));
    out << line;
    snprintf(line, sizeof line, "  %-28s %d in %d chains, longest %d\n", "scan flip-flops", flops,
             static_cast<int>(model.chains.size()), longest);
    out << line;
    int launch_flops = 0, other_flops = 0;
    for (const Flop &flop : model.flops)
        if (flop.chain >= 0) (flop.root == model.launch_root ? launch_flops : other_flops)++;
    snprintf(line, sizeof line, "  %-28s %d on %s, %d holding on %s\n", "chained flip-flops", launch_flops,
             clock.c_str(), other_flops, others.empty() ? "none" : others.c_str());
    out << line;
    snprintf(line, sizeof line, "  %-28s %zu, enables taken per frame\n", "clock gates", model.clock_gate_instances.size());
    out << line;
    snprintf(line, sizeof line, "  %-28s %zu in each frame\n", "macro outputs (unknown)", model.unknown_sources.size());
    out << line;
    snprintf(line, sizeof line, "  %-28s %s pulsed twice %.2f ns apart, outputs not strobed\n", "launch and capture",
             clock.c_str(), period);
    out << line << "\n";

    out << "Faults                           collapsed   uncollapsed\n";
    const FaultClass order[] = {FaultClass::Detected, FaultClass::Redundant, FaultClass::Tied, FaultClass::Unused,
                                FaultClass::Blocked, FaultClass::OtherDomain, FaultClass::NoLaunch,
                                FaultClass::Constrained, FaultClass::ClockNetwork, FaultClass::ScanPath,
                                FaultClass::Undecided, FaultClass::Open};
    std::string other_label = "seen only on " + (others.empty() ? std::string("other clocks") : others);
    const char *label[] = {"detected", "redundant (proved)", "tied", "unused", "blocked by macros",
                           other_label.c_str(), "no launch", "untestable in the protocol",
                           "clock network", "scan path", "undecided", "left open"};
    for (size_t i = 0; i < sizeof order / sizeof order[0]; i++) {
        snprintf(line, sizeof line, "  %-30s %9lld %13lld\n", label[i], collapsed[order[i]], full[order[i]]);
        out << line;
    }
    snprintf(line, sizeof line, "  %-30s %9lld %13lld\n", "all", all_collapsed, all_full);
    out << line << "\n";
    snprintf(line, sizeof line, "  %-30s %9s %13s\n", "test coverage",
             percent(collapsed[FaultClass::Detected], testable(collapsed, all_collapsed)).c_str(),
             percent(full[FaultClass::Detected], testable(full, all_full)).c_str());
    out << line;
    snprintf(line, sizeof line, "  %-30s %9s %13s\n", "fault coverage",
             percent(collapsed[FaultClass::Detected], all_collapsed).c_str(),
             percent(full[FaultClass::Detected], all_full).c_str());
    out << line;
    snprintf(line, sizeof line, "  %-30s %9s %13s\n", "without clock and scan path",
             percent(collapsed[FaultClass::Detected], logic(collapsed, all_collapsed)).c_str(),
             percent(full[FaultClass::Detected], logic(full, all_full)).c_str());
    out << line << "\n";

    out << "Patterns\n";
    snprintf(line, sizeof line, "  %-28s %zu, after %d random kept and %d from SAT, %d dropped in compaction\n",
             "launch and capture patterns", generator.patterns.size(), generator.random_kept, generator.sat_patterns,
             generator.dropped_by_compaction);
    out << line;
    snprintf(line, sizeof line, "  %-28s %lld of %d cycles (chain test, patterns, last unload)\n", "loads and unloads",
             loads, longest);
    out << line;
    snprintf(line, sizeof line, "  %-28s %lld shift + %lld setup cycles at %.0f ns, %lld pulse pairs at %.2f ns = %.3f ms\n",
             "test time", shift_cycles, captures, shift_ns, captures, period, test_ms);
    out << line << "\n";

    out << "Run\n";
    snprintf(line, sizeof line, "  %-28s %.1f s on %d threads\n", "generation", seconds, generator.threads);
    out << line;
    snprintf(line, sizeof line, "  %-28s %.1f s, %d blocks of 64\n", "random patterns", generator.random_seconds,
             generator.random_blocks);
    out << line;
    snprintf(line, sizeof line, "  %-28s %.1f s, %s, %d faults targeted, %d solver calls, %d left at %ld conflicts\n",
             "SAT", generator.sat_seconds, generator.solver.c_str(), generator.targeted, generator.sat_calls,
             generator.timeouts, generator.sat_conflicts);
    out << line;
    if (generator.sat_limit >= 0)
        snprintf(line, sizeof line, "  %-28s at most %d faults targeted, the rest left open\n", "SAT limit",
                 generator.sat_limit);
    else
        snprintf(line, sizeof line, "  %-28s every open fault targeted\n", "SAT limit");
    out << line;
    snprintf(line, sizeof line, "  %-28s %d calls stopped by the %.0f s wall-clock limit\n", "SAT time limit",
             generator.wall_stops, generator.sat_timeout);
    out << line;
    snprintf(line, sizeof line, "  %-28s %.1f s\n", "compaction and grading", generator.final_seconds);
    out << line;
    snprintf(line, sizeof line, "  %-28s %d missed by their own pattern, %d lost in grading, %d proofs contradicted\n",
             "consistency", generator.sat_missed, generator.demoted, generator.contradictions);
    out << line;
    snprintf(line, sizeof line, "  %-28s %d sites reach no chained flop of %s, %d cannot start or make the transition\n",
             "structure", transition->unobserved, clock.c_str(), transition->constant_proofs);
    out << line;
    snprintf(line, sizeof line, "  %-28s %d flops of other clocks whose clear or preset may act\n", "holding flops",
             transition->other_flops_cleared);
    out << line;
}
