// ============================================================================
// shift.cpp
// Chain test simulated with faults that upset the shift
// ============================================================================

#include "atpg.h"

#include <algorithm>
#include <atomic>
#include <chrono>
#include <mutex>
#include <set>
#include <thread>

namespace {

constexpr uint64_t ALL = ~0ull;

// Lane 63 of every group carries the fault-free machine, which must unload
// exactly the expected bits. The other lanes carry one fault each.
constexpr int GOOD_LANE = 63;
constexpr int LANES = 63;

inline Value flipped(Value v, bool invert) {
    if (invert) std::swap(v.one, v.zero);
    return v;
}

inline Value forced(Value v, uint64_t mask, int stuck) {
    v.one &= ~mask;
    v.zero &= ~mask;
    if (stuck) v.one |= mask;
    else v.zero |= mask;
    return v;
}

struct Injection {
    int input;              // gate input, -1 for the output
    uint64_t mask;
    int stuck;
};

// The cone of one flop's next value, for evaluation with its unknown inputs
// split into cases.
struct FlopCone {
    std::vector<int> gates;                 // in level order
    std::vector<std::vector<int>> in_ref;   // per gate input: cone gate, or -1 - source
    std::vector<int> sources;               // signals read from outside the cone
    int out = -1;                           // cone gate of the next value
};

// Largest number of unknown inputs split into cases, and largest cone
constexpr int SPLIT_INPUTS = 10;
constexpr size_t SPLIT_GATES = 4000;

FlopCone flop_cone(const Model &model, int flop) {
    FlopCone cone;
    int root = model.driver[model.flops[flop].next];
    if (root < 0) return cone;
    std::set<int> seen;
    std::vector<int> stack = {root};
    while (!stack.empty()) {
        int g = stack.back();
        stack.pop_back();
        if (g < 0 || !seen.insert(g).second) continue;
        if (seen.size() > SPLIT_GATES) return FlopCone{};
        for (int signal : model.gates[g].in) {
            int d = model.driver[signal];
            // A macro output is an input of the cone, split like the rest.
            if (d >= 0 && model.gates[d].in.empty() && model.gates[d].code->size() == 1 &&
                (*model.gates[d].code)[0].op == Term::Unknown)
                continue;
            stack.push_back(d);
        }
    }
    cone.gates.assign(seen.begin(), seen.end());
    std::map<int, int> local, source;
    for (size_t i = 0; i < cone.gates.size(); i++) local[cone.gates[i]] = static_cast<int>(i);
    for (int g : cone.gates) {
        std::vector<int> refs;
        for (int signal : model.gates[g].in) {
            int d = model.driver[signal];
            if (d >= 0 && local.count(d) && d != -1) {
                refs.push_back(local[d]);
            } else {
                auto found = source.find(signal);
                if (found == source.end()) {
                    found = source.emplace(signal, static_cast<int>(cone.sources.size())).first;
                    cone.sources.push_back(signal);
                }
                refs.push_back(-1 - found->second);
            }
        }
        cone.in_ref.push_back(refs);
    }
    cone.out = local[root];
    return cone;
}

// Case values of input j among 2^k cases, word w of 64 cases
inline uint64_t case_bits(int j, size_t w) {
    static const uint64_t pattern[6] = {0xAAAAAAAAAAAAAAAAull, 0xCCCCCCCCCCCCCCCCull, 0xF0F0F0F0F0F0F0F0ull,
                                        0xFF00FF00FF00FF00ull, 0xFFFF0000FFFF0000ull, 0xFFFFFFFF00000000ull};
    if (j < 6) return pattern[j];
    return ((w >> (j - 6)) & 1) ? ~0ull : 0ull;
}

}  // namespace

// The chain test is loaded from an unknown state and unloaded with unknown
// scan inputs, as every pattern set may follow it with any load. Free inputs
// are unknown in shift, macro outputs and flops in no chain as well. A fault
// counts only where a compared scan_out bit is definite and wrong.
void simulate_shift(const Model &model, FaultList &list, const ChainTest &chain_test, Structure &structure,
                    int threads) {
    auto start = std::chrono::steady_clock::now();
    const Netlist &net = *model.netlist;
    const Library &lib = *model.library;

    std::vector<int> heads;
    for (const auto &[h, flops] : structure.shift_flops)
        if (list.faults[h].cls == FaultClass::ShiftOnly && !flops.empty()) heads.push_back(h);
    // Faults on neighbouring flops share their cones.
    auto first_flop = [&](int h) {
        const Flop &flop = model.flops[structure.shift_flops.at(h).front()];
        return std::make_pair(flop.chain, flop.position);
    };
    std::stable_sort(heads.begin(), heads.end(), [&](int a, int b) { return first_flop(a) < first_flop(b); });
    structure.shift_simulated = static_cast<int>(heads.size());

    int longest = 0;
    for (const Chain &chain : model.chains) longest = std::max<int>(longest, static_cast<int>(chain.cells.size()));

    // Sources in shift
    std::vector<Value> base(model.signal_count, Value{});
    for (size_t i = 0; i < model.inputs.size(); i++) {
        auto found = model.shift_held.find(model.input_names[i]);
        if (found != model.shift_held.end()) base[model.inputs[i]] = found->second ? Value{ALL, 0} : Value{0, ALL};
    }
    for (size_t r = 0; r < model.root_select.size(); r++)
        base[model.root_select[r]] = model.root_pulse[r] ? Value{0, ALL} : Value{ALL, 0};
    std::vector<int> scan_in_net(model.chains.size());
    for (size_t k = 0; k < model.chains.size(); k++) scan_in_net[k] = net.ports[model.chains[k].scan_in_port].net;

    size_t groups = (heads.size() + LANES - 1) / LANES;
    std::vector<uint64_t> detected(groups, 0), contradicted_lanes(groups, 0);
    std::atomic<size_t> next_group{0};
    std::mutex failure_lock;
    std::string failure;

    auto run_group = [&](size_t group, std::vector<Value> &value, std::vector<bool> &in_cone,
                         std::map<int, FlopCone> &cones) {
        size_t first = group * LANES, last = std::min(heads.size(), first + LANES);

        // Flops to evaluate and their cone
        std::set<int> flop_set;
        for (size_t i = first; i < last; i++)
            for (int f : structure.shift_flops.at(heads[i])) flop_set.insert(f);
        std::vector<int> cone, stack;
        for (int f : flop_set) stack.push_back(model.driver[model.flops[f].next]);
        while (!stack.empty()) {
            int g = stack.back();
            stack.pop_back();
            if (g < 0 || in_cone[g]) continue;
            in_cone[g] = true;
            cone.push_back(g);
            for (int s : model.gates[g].in) stack.push_back(model.driver[s]);
        }
        std::sort(cone.begin(), cone.end());
        std::set<int> read_states;
        for (int g : cone) {
            in_cone[g] = false;
            for (int s : model.gates[g].in)
                if (model.driver[s] < 0 && model.source_index[s] >= 0) read_states.insert(s);
        }
        std::vector<std::pair<int, int>> state_reads;     // signal, flop
        for (size_t f = 0; f < model.flops.size(); f++)
            if (model.flops[f].chain >= 0 && read_states.count(model.flops[f].state))
                state_reads.push_back({model.flops[f].state, static_cast<int>(f)});

        // Fault sites in the cone
        std::map<int, std::vector<Injection>> injections;
        std::vector<int> cone_index(model.gates.size(), -1);
        for (size_t c = 0; c < cone.size(); c++) cone_index[cone[c]] = static_cast<int>(c);
        for (size_t i = first; i < last; i++) {
            const Fault &fault = list.faults[heads[i]];
            uint64_t mask = 1ull << (i - first);
            const Instance &inst = net.instances[fault.instance];
            const CellType &cell = lib.cells[inst.type];
            if (cell.output[fault.pin]) {
                int s = inst.nets[fault.pin];
                if (s >= 0 && model.driver[s] >= 0 && cone_index[model.driver[s]] >= 0)
                    injections[model.driver[s]].push_back({-1, mask, fault.stuck});
            } else {
                for (auto [g, input] : list.sites[list.pin_base[fault.instance] + fault.pin])
                    if (cone_index[g] >= 0) injections[g].push_back({input, mask, fault.stuck});
            }
        }

        // A fault that upsets one flop alone is run twice, with that flop
        // starting at 0 and at 1, since the flop may hold its first value
        // through the whole test. Every other flop starts unknown.
        std::vector<std::pair<int, uint64_t>> single;      // flop, lanes
        for (size_t i = first; i < last; i++) {
            const auto &flops = structure.shift_flops.at(heads[i]);
            if (flops.size() == 1) single.push_back({flops.front(), 1ull << (i - first)});
        }
        uint64_t caught_in_both = ALL;
        for (int start_value = 0; start_value < 2; start_value++) {
            std::vector<Value> state(model.flops.size(), Value{});
            for (auto [f, mask] : single) state[f] = forced(state[f], mask, start_value);
            std::vector<std::pair<int, Value>> computed;
            uint64_t caught = 0;
            for (int cycle = 0; cycle < 2 * longest; cycle++) {
                for (auto [s, f] : state_reads) value[s] = state[f];
                for (int k = 0; k < static_cast<int>(model.chains.size()); k++) value[scan_in_net[k]] = Value{};
                if (cycle < longest) {
                    for (size_t k = 0; k < model.chains.size(); k++) {
                        const Chain &chain = model.chains[k];
                        int position = longest - 1 - cycle;
                        int bit = position < static_cast<int>(chain.cells.size())
                                      ? chain_test.state[k][position] ^ (chain.cells[position].invert_in ? 1 : 0)
                                      : 0;
                        value[scan_in_net[k]] = bit ? Value{ALL, 0} : Value{0, ALL};
                    }
                }
                for (int g : cone) {
                    const Gate &gate = model.gates[g];
                    Value in[16];
                    for (size_t i = 0; i < gate.in.size(); i++) in[i] = value[gate.in[i]];
                    auto found = injections.find(g);
                    if (found != injections.end())
                        for (const Injection &inj : found->second)
                            if (inj.input >= 0) in[inj.input] = forced(in[inj.input], inj.mask, inj.stuck);
                    Value out = eval_values(*gate.code, in);
                    if (found != injections.end())
                        for (const Injection &inj : found->second)
                            if (inj.input < 0) out = forced(out, inj.mask, inj.stuck);
                    value[gate.out] = out;
                }
                computed.clear();
                for (int f : flop_set) computed.push_back({f, value[model.flops[f].next]});

                // Strobe before the edge, in the unload only
                if (cycle >= longest) {
                    int unload = cycle - longest;
                    for (size_t k = 0; k < model.chains.size(); k++) {
                        const Chain &chain = model.chains[k];
                        int length = static_cast<int>(chain.cells.size());
                        if (unload >= length) continue;
                        const ScanCell &last_cell = chain.cells[length - 1];
                        Value seen = flipped(state[last_cell.flop], last_cell.invert_out);
                        int position = length - 1 - unload;
                        int expected = chain_test.state[k][position] ^ (chain.cells[position].invert_out ? 1 : 0);
                        uint64_t wrong = expected ? seen.zero : seen.one;
                        uint64_t known = expected ? seen.one : seen.zero;
                        if ((wrong >> GOOD_LANE) & 1 || !((known >> GOOD_LANE) & 1)) {
                            std::lock_guard<std::mutex> guard(failure_lock);
                            failure = "fault-free shift of chain " + chain.scan_out + " unloads a wrong bit at cycle " +
                                      std::to_string(unload);
                            return;
                        }
                        caught |= wrong;
                    }
                }

                // Edge: every chain shifts, then the evaluated flops take their own value.
                for (size_t k = 0; k < model.chains.size(); k++) {
                    const Chain &chain = model.chains[k];
                    for (size_t p = chain.cells.size(); p-- > 1;) {
                        bool invert = chain.cells[p].invert_in != chain.cells[p - 1].invert_in;
                        state[chain.cells[p].flop] = flipped(state[chain.cells[p - 1].flop], invert);
                    }
                    state[chain.cells[0].flop] = flipped(value[scan_in_net[k]], chain.cells[0].invert_in);
                }
                for (auto [f, v] : computed) state[f] = v;
            }
            caught_in_both &= caught;
            if (single.empty()) break;
        }
        uint64_t lanes = (last - first) == 64 ? ALL : ((1ull << (last - first)) - 1);
        detected[group] = caught_in_both & lanes;

        // Proof by contradiction for the faults left. Past the last upset
        // flop of a chain every cell shifts, so each bit that the chain
        // unloads is a value that this flop held. Suppose the fault went
        // unseen: the flop then held the expected bit at each of those
        // cycles. The faulty machine is run with that supposition, from an
        // unknown start; where the flop's next value comes out definite and
        // not the supposed one, the supposition is false for every start and
        // every unload input, and the fault is detected.
        uint64_t open_lanes = lanes & ~detected[group];
        if (!open_lanes) return;
        struct Supposed {
            int flop, chain, position;
            uint64_t mask;
        };
        std::vector<Supposed> supposed;
        for (size_t i = first; i < last; i++) {
            uint64_t mask = 1ull << (i - first);
            if (!(open_lanes & mask)) continue;
            std::map<int, std::pair<int, int>> last_of_chain;   // chain -> position, flop
            for (int f : structure.shift_flops.at(heads[i])) {
                const Flop &flop = model.flops[f];
                auto found = last_of_chain.find(flop.chain);
                if (found == last_of_chain.end() || flop.position > found->second.first)
                    last_of_chain[flop.chain] = {flop.position, f};
            }
            for (auto [chain, at] : last_of_chain) supposed.push_back({at.second, chain, at.first, mask});
        }
        // The bit that flop holds at a state time t, under the supposition,
        // or -1 outside the unloaded window. At unload cycle u the scan output
        // shows the flop's value of time longest + u - (length - 1 - position),
        // with the parity of the shift between them.
        auto supposed_bit = [&](const Supposed &s, int t) -> int {
            const Chain &chain = model.chains[s.chain];
            int length = static_cast<int>(chain.cells.size());
            int u = t - longest + (length - 1 - s.position);
            if (u < 0 || u >= length) return -1;
            int position = length - 1 - u;
            int expected = chain_test.state[s.chain][position] ^ (chain.cells[position].invert_out ? 1 : 0);
            bool parity = (chain.cells[length - 1].invert_in != chain.cells[s.position].invert_in) !=
                          chain.cells[length - 1].invert_out;
            return expected ^ (parity ? 1 : 0);
        };
        // 1 when every case of the unknown inputs gives one definite value
        // other than the supposed bit, 0 otherwise.
        auto split_cases = [&](const Supposed &s, const std::vector<Value> &now,
                               const std::map<int, std::vector<Injection>> &faults, int bit) -> int {
            auto found = cones.find(s.flop);
            if (found == cones.end()) found = cones.emplace(s.flop, flop_cone(model, s.flop)).first;
            const FlopCone &cone = found->second;
            if (cone.out < 0) return 0;
            std::vector<int> unknown;
            for (size_t j = 0; j < cone.sources.size(); j++) {
                Value v = now[cone.sources[j]];
                if (!((v.one | v.zero) & s.mask)) unknown.push_back(static_cast<int>(j));
                if (unknown.size() > SPLIT_INPUTS) return 0;
            }
            if (unknown.empty()) return 0;
            std::vector<int> case_input(cone.sources.size(), -1);
            for (size_t j = 0; j < unknown.size(); j++) case_input[unknown[j]] = static_cast<int>(j);
            size_t cases = size_t(1) << unknown.size();
            size_t words = std::max<size_t>(1, cases / 64);
            uint64_t valid = cases >= 64 ? ALL : ((1ull << cases) - 1);
            std::vector<Value> local(cone.gates.size());
            int result = -1;
            for (size_t w = 0; w < words; w++) {
                for (size_t i = 0; i < cone.gates.size(); i++) {
                    const Gate &gate = model.gates[cone.gates[i]];
                    Value in[16];
                    for (size_t k = 0; k < gate.in.size(); k++) {
                        int ref = cone.in_ref[i][k];
                        if (ref >= 0) {
                            in[k] = local[ref];
                        } else {
                            int j = -1 - ref;
                            if (case_input[j] >= 0) {
                                uint64_t bits = case_bits(case_input[j], w);
                                in[k] = Value{bits, ~bits};
                            } else {
                                Value v = now[cone.sources[j]];
                                in[k] = Value{(v.one & s.mask) ? ALL : 0, (v.zero & s.mask) ? ALL : 0};
                            }
                        }
                    }
                    auto injected = faults.find(cone.gates[i]);
                    if (injected != faults.end())
                        for (const Injection &inj : injected->second)
                            if (inj.input >= 0 && (inj.mask & s.mask)) in[inj.input] = forced(in[inj.input], ALL, inj.stuck);
                    Value out = eval_values(*gate.code, in);
                    if (injected != faults.end())
                        for (const Injection &inj : injected->second)
                            if (inj.input < 0 && (inj.mask & s.mask)) out = forced(out, ALL, inj.stuck);
                    local[i] = out;
                }
                Value next = local[cone.out];
                if ((next.one & valid) == valid) {
                    if (result == 0) return 0;
                    result = 1;
                } else if ((next.zero & valid) == valid) {
                    if (result == 1) return 0;
                    result = 0;
                } else {
                    return 0;
                }
            }
            return result >= 0 && result != bit ? 1 : 0;
        };
        std::vector<Value> state(model.flops.size(), Value{});
        std::vector<std::pair<int, Value>> computed;
        uint64_t contradicted = 0;
        for (int cycle = 0; cycle < 2 * longest; cycle++) {
            for (auto [s, f] : state_reads) value[s] = state[f];
            for (int k = 0; k < static_cast<int>(model.chains.size()); k++) value[scan_in_net[k]] = Value{};
            if (cycle < longest) {
                for (size_t k = 0; k < model.chains.size(); k++) {
                    const Chain &chain = model.chains[k];
                    int position = longest - 1 - cycle;
                    int bit = position < static_cast<int>(chain.cells.size())
                                  ? chain_test.state[k][position] ^ (chain.cells[position].invert_in ? 1 : 0)
                                  : 0;
                    value[scan_in_net[k]] = bit ? Value{ALL, 0} : Value{0, ALL};
                }
            }
            for (int g : cone) {
                const Gate &gate = model.gates[g];
                Value in[16];
                for (size_t i = 0; i < gate.in.size(); i++) in[i] = value[gate.in[i]];
                auto found = injections.find(g);
                if (found != injections.end())
                    for (const Injection &inj : found->second)
                        if (inj.input >= 0) in[inj.input] = forced(in[inj.input], inj.mask, inj.stuck);
                Value out = eval_values(*gate.code, in);
                if (found != injections.end())
                    for (const Injection &inj : found->second)
                        if (inj.input < 0) out = forced(out, inj.mask, inj.stuck);
                value[gate.out] = out;
            }
            computed.clear();
            for (int f : flop_set) computed.push_back({f, value[model.flops[f].next]});
            for (size_t k = 0; k < model.chains.size(); k++) {
                const Chain &chain = model.chains[k];
                for (size_t p = chain.cells.size(); p-- > 1;) {
                    bool invert = chain.cells[p].invert_in != chain.cells[p - 1].invert_in;
                    state[chain.cells[p].flop] = flipped(state[chain.cells[p - 1].flop], invert);
                }
                state[chain.cells[0].flop] = flipped(value[scan_in_net[k]], chain.cells[0].invert_in);
            }
            for (auto [f, v] : computed) state[f] = v;
            for (const Supposed &s : supposed) {
                int bit = supposed_bit(s, cycle + 1);
                if (bit < 0) continue;
                Value held = state[s.flop];
                contradicted |= (bit ? held.zero : held.one) & s.mask;
                if (!((held.one | held.zero) & s.mask) && !(contradicted & s.mask)) {
                    // Unknown next value: split the cone's unknown inputs
                    // into every case. If each case gives the same definite
                    // value, which is not the supposed one, the supposition
                    // fails here as well.
                    int split = split_cases(s, value, injections, bit);
                    if (split == 1) contradicted |= s.mask;
                }
                state[s.flop] = forced(held, s.mask, bit);
            }
        }
        contradicted_lanes[group] = contradicted & open_lanes;
        detected[group] |= contradicted_lanes[group];
    };

    int workers = std::max(1, threads);
    std::vector<std::thread> pool;
    for (int w = 0; w < workers; w++) {
        pool.emplace_back([&]() {
            std::vector<Value> value = base;
            std::vector<bool> in_cone(model.gates.size(), false);
            std::map<int, FlopCone> cones;
            for (;;) {
                size_t group = next_group++;
                if (group >= groups) break;
                run_group(group, value, in_cone, cones);
            }
        });
    }
    for (auto &thread : pool) thread.join();
    if (!failure.empty()) fail(failure);

    for (size_t i = 0; i < heads.size(); i++) {
        if (!((detected[i / LANES] >> (i % LANES)) & 1)) continue;
        list.faults[heads[i]].cls = FaultClass::ChainDetected;
        structure.shift_caught.push_back(heads[i]);
        structure.shift_detected++;
        if ((contradicted_lanes[i / LANES] >> (i % LANES)) & 1) {
            structure.shift_contradicted++;
            structure.shift_proved.push_back(heads[i]);
        }
    }
    structure.shift_seconds =
        std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
}
