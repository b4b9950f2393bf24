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
    std::vector<uint64_t> detected(groups, 0);
    std::atomic<size_t> next_group{0};
    std::mutex failure_lock;
    std::string failure;

    auto run_group = [&](size_t group, std::vector<Value> &value, std::vector<bool> &in_cone) {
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
        detected[group] = caught_in_both & ((1ull << (last - first)) - 1);
    };

    int workers = std::max(1, threads);
    std::vector<std::thread> pool;
    for (int w = 0; w < workers; w++) {
        pool.emplace_back([&]() {
            std::vector<Value> value = base;
            std::vector<bool> in_cone(model.gates.size(), false);
            for (;;) {
                size_t group = next_group++;
                if (group >= groups) break;
                run_group(group, value, in_cone);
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
    }
    structure.shift_seconds =
        std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
}
