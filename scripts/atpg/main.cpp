// ============================================================================
// main.cpp
// Stuck-at scan test generator
// ============================================================================

#include "atpg.h"

#include <chrono>
#include <cstdlib>
#include <iostream>
#include <stdexcept>
#include <sys/stat.h>

void fail(const std::string &message) {
    throw std::runtime_error(message);
}

void note(const std::string &message) {
    std::cerr << "atpg: " << message << std::endl;
}

namespace {

void usage() {
    std::cerr << "usage: atpg --netlist V --lib LIB [--lib LIB] [--macro-lib LIB] --out DIR\n"
                 "            [--scan-in BASE] [--scan-out BASE] [--scan-enable PORT] [--hold PORT=V] [--pulse PORT]\n"
                 "            [--threads N] [--seed N] [--solver z3|yices-sat] [--conflicts N] [--sat-timeout S]\n"
                 "            [--random-blocks N] [--checks N] [--memory-test RESULTS]\n"
                 "            [--transition CLOCK --period NS [--sat-limit N]]\n"
                 "       atpg --netlist V --lib LIB [--macro-lib LIB] --list-memory-pins FILE | --check-memory-test RESULTS\n";
    std::exit(2);
}

}  // namespace

int run(int argc, char **argv);

namespace {

struct RunOptions {
    int threads;
    uint64_t seed;
    double sat_timeout;
    std::string solver;
    long conflicts;
    int random_blocks, checks;
};

// ============================================================================
// Transition patterns
// ============================================================================

int run_transition(const Model &model, const FaultList &single_list, const Structure &structure,
                   const ChainTest &chain_test, const std::string &clock, double period_ns, int sat_limit,
                   const RunOptions &options, const std::string &scratch, const std::string &out,
                   const std::string &netlist_path, std::chrono::steady_clock::time_point start) {
    Model two;
    unroll(model, clock, two);
    note("two frames on " + clock + ": " + std::to_string(two.gates.size()) + " gates");
    FaultList list;
    list.build(two);
    if (list.heads != single_list.heads) fail("the two-frame fault list differs from the single frame's");
    TransitionFigures figures;
    figures.period_ns = period_ns;
    classify_transition(model, single_list, structure, two, list, figures);

    Generator generator(two, list);
    generator.threads = options.threads;
    generator.seed = options.seed;
    generator.sat_timeout = options.sat_timeout;
    generator.solver = options.solver;
    generator.sat_conflicts = options.conflicts;
    generator.sat_limit = sat_limit;
    generator.scratch_dir = scratch;
    generator.random_phase(options.random_blocks);
    generator.sat_phase();
    generator.compact_and_grade();

    double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
    Outputs outputs{two, list, generator, chain_test};
    outputs.directory = out;
    outputs.netlist_path = netlist_path;
    outputs.seed = options.seed;
    outputs.checks = options.checks;
    outputs.transition = &figures;
    outputs.write_all(seconds, structure);
    note("report in " + out + "/report.txt");
    return 0;
}

}  // namespace

int main(int argc, char **argv) {
    try {
        return run(argc, argv);
    } catch (const std::exception &error) {
        std::cerr << "atpg: error: " << error.what() << std::endl;
        return 2;
    }
}

int run(int argc, char **argv) {
    auto start = std::chrono::steady_clock::now();
    std::string netlist_path, out;
    std::vector<std::string> libs, macro_libs;
    Settings settings;
    int threads = 4, random_blocks = 64, checks = 200;
    uint64_t seed = 1;
    double sat_timeout = 600.0;
    std::string solver = "z3";
    long conflicts = 20000;
    std::string list_memory_pins, memory_test, check_memory_test;
    std::string transition;
    double period_ns = 0;
    int sat_limit = -1;

    for (int i = 1; i < argc; i++) {
        std::string arg = argv[i];
        auto value = [&]() -> std::string {
            if (i + 1 >= argc) usage();
            return argv[++i];
        };
        if (arg == "--netlist") netlist_path = value();
        else if (arg == "--lib") libs.push_back(value());
        else if (arg == "--macro-lib") macro_libs.push_back(value());
        else if (arg == "--out") out = value();
        else if (arg == "--scan-in") settings.scan_in = value();
        else if (arg == "--scan-out") settings.scan_out = value();
        else if (arg == "--scan-enable") settings.scan_enable = value();
        else if (arg == "--pulse") settings.pulse.push_back(value());
        else if (arg == "--threads") threads = std::stoi(value());
        else if (arg == "--seed") seed = std::stoull(value());
        else if (arg == "--sat-timeout") sat_timeout = std::stod(value());
        else if (arg == "--random-blocks") random_blocks = std::stoi(value());
        else if (arg == "--checks") checks = std::stoi(value());
        else if (arg == "--solver") solver = value();
        else if (arg == "--conflicts") conflicts = std::stol(value());
        else if (arg == "--list-memory-pins") list_memory_pins = value();
        else if (arg == "--memory-test") memory_test = value();
        else if (arg == "--check-memory-test") check_memory_test = value();
        else if (arg == "--transition") transition = value();
        else if (arg == "--period") period_ns = std::stod(value());
        else if (arg == "--sat-limit") sat_limit = std::stoi(value());
        else if (arg == "--hold") {
            std::string text = value();
            size_t equal = text.find('=');
            if (equal == std::string::npos) usage();
            settings.hold[text.substr(0, equal)] = std::stoi(text.substr(equal + 1));
        } else {
            usage();
        }
    }
    if (netlist_path.empty() || libs.empty() || (out.empty() && list_memory_pins.empty() && check_memory_test.empty())) usage();
    if (threads < 1) fail("thread count below 1");
    if (!transition.empty() && !(period_ns > 0)) fail("--transition needs --period");
    if (!transition.empty() && settings.scan_enable.empty()) fail("--transition needs --scan-enable");
    if (!transition.empty() && !settings.pulse.empty()) fail("--transition takes no pulsed reset");

    // ========================================================================
    // Design
    // ========================================================================

    Library library;
    for (const auto &path : libs) library.read(path, false);
    for (const auto &path : macro_libs) library.read(path, true);
    Netlist netlist;
    netlist.read(netlist_path, library);
    Model model;
    model.build(library, netlist, settings);
    note(netlist.top + ": " + std::to_string(netlist.instances.size()) + " cells, " +
         std::to_string(model.gates.size()) + " frame gates, " + std::to_string(model.flops.size()) + " flops, " +
         std::to_string(model.chains.size()) + " chains");

    // The tie cell faults for the memory self-test's simulation, alone
    if (!list_memory_pins.empty()) {
        write_memory_pins(model, list_memory_pins);
        note("memory pin faults in " + list_memory_pins);
        return 0;
    }
    // The memory self-test's results read and checked against the netlist, alone
    if (!check_memory_test.empty()) {
        FaultList list;
        list.build(model);
        int flagged = 0;
        read_memory_test(model, list, check_memory_test, &flagged);
        note(check_memory_test + ": " + std::to_string(memory_pin_faults(model).size()) + " tie faults run, " +
             std::to_string(flagged) + " flagged");
        return 0;
    }
    mkdir(out.c_str(), 0755);
    std::string scratch = out + "/scratch";
    mkdir(scratch.c_str(), 0755);

    ChainTest chain_test;
    for (const Chain &chain : model.chains) {
        std::vector<uint8_t> state;
        for (size_t p = 0; p < chain.cells.size(); p++) state.push_back((p >> 1) & 1);
        chain_test.state.push_back(state);
    }

    // ========================================================================
    // Faults
    // ========================================================================

    FaultList list;
    list.build(model);
    Simulator simulator(model);
    Structure structure;
    classify_structure(model, list, simulator, chain_test, structure);
    if (transition.empty()) simulate_shift(model, list, chain_test, structure, threads);
    note("chain test with shift faults: " + std::to_string(structure.shift_detected) + " of " +
         std::to_string(structure.shift_simulated) + " detected");
    note(std::to_string(list.heads.size()) + " collapsed faults");
    if (!transition.empty()) return run_transition(model, list, structure, chain_test, transition, period_ns, sat_limit,
                                                   {threads, seed, sat_timeout, solver, conflicts, random_blocks, checks},
                                                   scratch, out, netlist_path, start);
    if (!memory_test.empty()) {
        structure.memory_detected = read_memory_test(model, list, memory_test, &structure.memory_flagged);
        structure.memory_listed = static_cast<int>(memory_pin_faults(model).size());
        note("memory self-test: " + std::to_string(structure.memory_detected) + " of " +
             std::to_string(structure.memory_listed) + " tie faults on SRAM pins detected");
    }

    // ========================================================================
    // Patterns
    // ========================================================================

    Generator generator(model, list);
    generator.threads = threads;
    generator.seed = seed;
    generator.sat_timeout = sat_timeout;
    generator.solver = solver;
    generator.sat_conflicts = conflicts;
    generator.scratch_dir = scratch;
    generator.random_phase(random_blocks);
    generator.sat_phase();
    generator.compact_and_grade();

    double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
    Outputs outputs{model, list, generator, chain_test};
    outputs.directory = out;
    outputs.netlist_path = netlist_path;
    outputs.seed = seed;
    outputs.checks = checks;
    outputs.write_all(seconds, structure);
    note("report in " + out + "/report.txt");
    return 0;
}
