// ============================================================================
// atpg.h
// Shared types of the stuck-at test generator
// ============================================================================

#pragma once

#include <cstdint>
#include <deque>
#include <map>
#include <string>
#include <vector>

[[noreturn]] void fail(const std::string &message);
void note(const std::string &message);

// ============================================================================
// Boolean code
// ============================================================================

// A cell function in postfix form over the cell's input pins.
struct Term {
    enum Op : uint8_t { Var, Zero, One, Unknown, Not, And, Or, Xor };
    Op op;
    uint16_t var;
};
using Code = std::vector<Term>;

Code parse_function(const std::string &text, const std::map<std::string, int> &pins,
                    const std::string &where);
bool eval_code(const Code &code, const std::vector<bool> &inputs);

// ============================================================================
// Cell library
// ============================================================================

enum class Kind { Logic, Flop, ClockGate, Tie, Macro, Passive };

struct CellType {
    std::string name;
    Kind kind = Kind::Logic;
    std::vector<std::string> pins;          // bit level, buses as NAME[i]
    std::vector<bool> output;
    std::map<std::string, int> pin_index;
    std::map<std::string, std::pair<int, int>> buses;   // name -> msb, lsb
    std::vector<Code> function;             // per pin, outputs of Logic and Tie
    // flip-flop
    int clock_pin = -1, scan_in_pin = -1, scan_enable_pin = -1;
    Code next_state, clear, preset;
    std::vector<bool> inverted_output;      // per pin, IQN outputs
    // integrated clock gate
    int gate_pin = -1, test_pin = -1, gated_clock_pin = -1;
    // macro clock pins
    std::vector<bool> clock;
    std::string unsupported;                // why the cell cannot be modelled
};

struct Library {
    std::vector<CellType> cells;
    std::map<std::string, int> index;
    void read(const std::string &path, bool black_box);
};

// ============================================================================
// Netlist
// ============================================================================

struct Instance {
    std::string name;               // as spelled in the netlist
    int type;
    std::vector<int> nets;          // per pin bit, -1 when open
};

struct Port {
    std::string name;               // bit level, as spelled
    int net;
    bool output;
};

struct Netlist {
    std::string top;
    std::vector<std::string> net_names;
    std::vector<Port> ports;
    std::vector<Instance> instances;
    int zero = -1, one = -1;        // constant nets
    void read(const std::string &path, const Library &library);
};

// ============================================================================
// Test model
// ============================================================================

// Signals are the netlist's nets followed by pseudo signals of the capture
// frame: flop states, clock gate enables, clock arrivals and flop next states.
struct Gate {
    int out;
    std::vector<int> in;
    const Code *code;
    int instance;                   // -1 for frame gates without a cell
    std::vector<int> pin;           // cell pin of each input, -1 for pseudo inputs
    int level = 0;
    bool launch = false;            // launch frame copy of a transition model, never a fault site
};

struct ScanCell {
    int flop;                       // index into Model::flops
    bool invert_in = false;         // parity from scan_in to the cell
    bool invert_out = false;        // parity from the cell to scan_out
};

struct Chain {
    std::string scan_in, scan_out;
    int scan_in_port, scan_out_port;
    std::string clock;
    std::vector<ScanCell> cells;    // from scan_in to scan_out
};

struct Flop {
    int instance;
    int state;                      // pseudo signal of the loaded value
    int next;                       // pseudo signal of the captured value
    int root = -1;                  // clock port index into Model::clock_roots
    std::vector<int> gates;         // clock gates on the clock path
    int chain = -1, position = -1;
};

struct Settings {
    std::string scan_in = "scan_in", scan_out = "scan_out";
    std::string scan_enable;                    // 1 in shift, 0 in capture
    std::map<std::string, int> hold;            // ports held in shift and capture
    std::vector<std::string> pulse;             // active-low resets pulsed in place of a clock
    std::string spare_prefix = "spare_";
};

struct Model {
    const Library *library;
    Settings settings;
    const Netlist *netlist;
    int signal_count = 0;
    std::vector<std::string> signal_names;
    std::vector<Gate> gates;        // in level order after build
    std::vector<int> driver;        // gate driving each signal, -1 for sources
    std::vector<std::vector<int>> fanout;       // gates reading each signal
    std::vector<Flop> flops;
    std::map<int, int> flop_of_instance;
    std::vector<Chain> chains;
    std::vector<std::string> clock_roots;       // clock port names, then pulsed resets
    std::vector<bool> root_pulse;               // per root, a pulsed reset
    std::vector<int> clock_root_net;
    std::vector<int> root_select;   // pseudo input per clock root
    std::vector<int> clock_gate_instances, clock_gate_enable;
    std::vector<bool> clock_net;    // nets of the clock network
    std::vector<int> clock_cells;   // instances on the clock network
    std::vector<int> inputs;        // data input port nets in the frame
    std::vector<std::string> input_names;
    std::vector<int> outputs;       // observed output port nets
    std::vector<std::string> output_names;
    std::vector<int> output_watch;  // per output, the signal compared at the strobe
    std::map<std::string, int> held; // port name -> value in capture
    std::map<std::string, int> shift_held; // port name -> value in shift
    std::vector<int> sources;       // data inputs, chained flop states, root selects
    std::vector<int> source_index;  // per signal, -1 when no source
    std::vector<int> unknown_sources;
    std::vector<bool> may_be_unknown;
    std::vector<bool> observed;     // next states of chained flops, outputs
    std::vector<int> macro_inputs;  // nets read by macros
    int macro_unread_pins = 0;      // macro inputs that the macro's model leaves unread
    std::vector<int> macro_unread_inputs;   // nets read by those pins alone
    std::vector<int> link_cells;    // buffers on scan data paths
    std::deque<Code> owned_codes;   // storage of frame gate codes
    std::vector<int> net_driver_instance, net_driver_pin;
    std::vector<std::vector<std::pair<int, int>>> net_loads;    // instance, pin
    std::vector<int> net_port_loads;                            // output ports reading a net
    std::vector<bool> scan_out_net;
    std::vector<int> zero_signal_gate;
    // Transition model: launch frame signal of every capture frame signal,
    // and the clock root that pulses in both frames
    std::vector<int> launch_signal;
    int launch_root = -1;
    void build(const Library &library, const Netlist &netlist, const Settings &settings);
    int add_signal(const std::string &name);
};

// ============================================================================
// Faults
// ============================================================================

enum class FaultClass : uint8_t {
    Open, Detected, ChainDetected, Redundant, Constrained, Tied, Unused, Blocked,
    ShiftOnly, Undecided, MemoryDetected,
    ClockNetwork, ScanPath, OtherDomain, NoLaunch
};
const char *class_name(FaultClass value);

struct Fault {
    int instance;
    int pin;
    uint8_t stuck;
    int representative;             // equivalence class head
    FaultClass cls = FaultClass::Open;
    int detected_by = -1;           // pattern index in the final set
};

struct FaultList {
    std::vector<Fault> faults;
    std::vector<int> heads;         // representatives in order
    std::vector<int> pin_base;      // first global pin of each instance
    std::vector<std::vector<std::pair<int, int>>> sites; // per global pin: (gate, input) readers
    int id(int instance, int pin, int stuck) const { return 2 * (pin_base[instance] + pin) + stuck; }
    void build(const Model &model);
};

// ============================================================================
// Simulation
// ============================================================================

struct Value {
    uint64_t one = 0, zero = 0;
};

// One capture pattern: a value (0, 1, 2 for unknown) for every frame source
// in Model::sources and the clock root that captures.
struct Pattern {
    std::vector<uint8_t> value;
    int root = 0;
};

struct PatternBlock {
    int count = 0;                  // patterns used in this block, at most 64
    std::vector<Value> source;      // per signal, sources only
    void load(const Model &model, const std::vector<Pattern> &patterns, size_t first);
};

struct Simulator {
    const Model &model;
    std::vector<Value> good;
    explicit Simulator(const Model &m) : model(m) {}
    void simulate(const PatternBlock &block);
    // Faulty machine of one fault against the good values, returning the mask
    // of patterns in which an observed signal differs definitely.
    struct Scratch {
        std::vector<Value> value;
        std::vector<uint32_t> stamp;
        uint32_t current = 0;
        std::vector<std::vector<int>> bucket;
        std::vector<uint32_t> queued;
        std::vector<int> touched;
    };
    uint64_t propagate(const FaultList &list, const Fault &fault, Scratch &scratch,
                       uint64_t valid, const std::vector<bool> &watch) const;
    void prepare(Scratch &scratch) const;
    Value faulty(const Scratch &scratch, int signal) const {
        return scratch.stamp[signal] == scratch.current ? scratch.value[signal] : good[signal];
    }
};

Value eval_values(const Code &code, const Value *in);
uint64_t launch_lanes(const Model &model, const Simulator &simulator, const Fault &fault);
Value eval_gate(const Gate &gate, const std::vector<Value> &good, const Simulator::Scratch *scratch,
                int stuck_input, int stuck_value);

// ============================================================================
// Classification and generation
// ============================================================================

struct ChainTest {
    std::vector<std::vector<uint8_t>> state;    // per chain and position
    int detects(const Model &model, int chain, int position, int value) const;
};

struct Structure {
    std::vector<bool> reach_observed, reach_macro, reach_unread, controllable;
    int unread_unused = 0;          // unused sites that reach macro pins the model leaves unread
    int shift_contradicted = 0;     // shift faults proved detected by contradiction
    int memory_listed = -1, memory_detected = 0, memory_flagged = 0;    // tie faults on SRAM pins run in the memory self-test
    std::map<int, std::vector<int>> shift_flops;    // head -> flops that do not shift with it
    std::vector<int> shift_caught;
    std::vector<int> shift_proved;  // heads detected by the proof by contradiction
    int chain_checked = 0;
    std::vector<int> clock_heads, scan_path_heads;  // heads settled on the clock network and the scan path
    int constant_proofs = 0;
    int shift_simulated = 0, shift_detected = 0;
    double shift_seconds = 0;
};

// Faults of tie cells whose one load is an SRAM pin that the memory
// self-test reads: A_BM, A_BIST_BM (where A_BIST_EN is not tied low) and
// A_BIST_EN. Each is (tie instance, output pin, stuck value, macro
// instance, macro pin name with its bit).
struct MemoryPinFault {
    int tie, pin, stuck;
    std::string macro, macro_pin;
};
std::vector<MemoryPinFault> memory_pin_faults(const Model &model);
void write_memory_pins(const Model &model, const std::string &path);
// Reads the memory self-test's results and classes the blocked faults that
// it flagged; returns the number classed.
int read_memory_test(const Model &model, FaultList &list, const std::string &path, int *flagged);

void classify_structure(const Model &model, FaultList &list, Simulator &simulator, const ChainTest &chain_test,
                        Structure &structure);

// Transition faults: the launch and capture frames of one clock, and the
// classes settled before generation
struct TransitionFigures {
    int other_flops_cleared = 0;    // flops of other clocks whose clear or preset may act
    int unobserved = 0;             // sites that reach no chained flop of the launch clock
    int constant_proofs = 0;        // sites that cannot start or make the transition
    double period_ns = 0;
};
void unroll(const Model &single, const std::string &clock, Model &two);
void classify_transition(const Model &single, const FaultList &single_list, const Structure &structure,
                         const Model &two, FaultList &list, TransitionFigures &figures);

// Sequential simulation of the chain test with the faults that upset the shift
void simulate_shift(const Model &model, FaultList &list, const ChainTest &chain_test, Structure &structure,
                    int threads);

struct Generator {
    const Model &model;
    FaultList &list;
    int threads = 4;
    uint64_t seed = 1;
    double sat_timeout = 600.0;
    std::string scratch_dir;
    std::string solver = "z3";
    long sat_conflicts = 20000;
    int sat_limit = -1;             // faults targeted at most, -1 for all
    int wall_stops = 0;
    std::vector<Pattern> patterns;
    // figures for the report
    int random_blocks = 0, random_kept = 0, sat_calls = 0, sat_patterns = 0, sat_missed = 0;
    int targeted = 0, timeouts = 0, dropped_by_compaction = 0, demoted = 0, contradictions = 0;
    double random_seconds = 0, sat_seconds = 0, final_seconds = 0;

    Generator(const Model &m, FaultList &l) : model(m), list(l) {}
    Pattern random_pattern(size_t index) const;
    void random_phase(int max_blocks);
    void sat_phase();
    void compact_and_grade();
    // fault simulation of a pattern set against the given heads; returns
    // first detecting pattern per head or -1
    std::vector<int> grade(const std::vector<Pattern> &set, const std::vector<int> &heads, bool reverse) const;
};

struct Outputs {
    const Model &model;
    const FaultList &list;
    const Generator &generator;
    const ChainTest &chain_test;
    std::string directory, netlist_path;
    uint64_t seed = 1;
    int checks = 200, chain_checks = 40, shift_checks = 20;
    const TransitionFigures *transition = nullptr;
    std::vector<int> shift_caught;                  // heads caught by the shift simulation
    std::vector<int> shift_proved;                  // of them, by the proof by contradiction
    int proof_checks = 40;
    double shift_ns = 40.0;

    void write_all(double seconds, const Structure &structure);
    // expected values of every capture pattern, from the good machine
    std::vector<std::vector<uint8_t>> captured;     // per pattern, per flop (0, 1, 2)
    std::vector<std::vector<uint8_t>> observed;     // per pattern, per output
    void expect();
    void write_stil(const std::string &path) const;
    void write_vectors() const;
    void write_checks() const;
    void write_check_files(const std::string &folder, const std::vector<std::pair<int, int>> &entries) const;
    void write_faults(const std::string &path) const;
    void write_report(const std::string &path, double seconds, const Structure &structure) const;
    void write_transition_report(const std::string &path, double seconds) const;
};
