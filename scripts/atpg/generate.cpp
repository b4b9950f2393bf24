// ============================================================================
// generate.cpp
// Random patterns, grading and compaction
// ============================================================================

#include "atpg.h"

#include <algorithm>
#include <chrono>
#include <thread>

namespace {

uint64_t mix(uint64_t x) {
    x += 0x9e3779b97f4a7c15ull;
    x = (x ^ (x >> 30)) * 0xbf58476d1ce4e5b9ull;
    x = (x ^ (x >> 27)) * 0x94d049bb133111ebull;
    return x ^ (x >> 31);
}

double seconds_since(std::chrono::steady_clock::time_point start) {
    return std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
}

}  // namespace

// Patterns in which the fault site holds the value that its transition
// starts from, in the launch frame of the good machine
uint64_t launch_lanes(const Model &model, const Simulator &simulator, const Fault &fault) {
    int site = model.netlist->instances[fault.instance].nets[fault.pin];
    if (site < 0) return 0;
    const Value &value = simulator.good[model.launch_signal[site]];
    return fault.stuck ? value.one : value.zero;
}

// ============================================================================
// Random patterns
// ============================================================================

// Every eighth pattern captures on a clock root other than the one with
// the most flops, so that small domains are tested as well.
Pattern Generator::random_pattern(size_t index) const {
    Pattern pattern;
    pattern.value.assign(model.sources.size(), 0);
    uint64_t state = mix(seed * 0x100000001b3ull + index);
    int bits = 0;
    uint64_t word = 0;
    for (size_t s = 0; s < model.sources.size(); s++) {
        if (bits == 0) {
            state = mix(state);
            word = state;
            bits = 64;
        }
        pattern.value[s] = word & 1;
        word >>= 1;
        bits--;
    }
    for (size_t i = 0; i < model.inputs.size(); i++) {
        auto found = model.held.find(model.input_names[i]);
        if (found != model.held.end()) pattern.value[model.source_index[model.inputs[i]]] = static_cast<uint8_t>(found->second);
    }
    std::vector<int> population(model.clock_roots.size(), 0);
    for (const Flop &flop : model.flops)
        if (flop.chain >= 0) population[flop.root]++;
    int main_root = static_cast<int>(std::max_element(population.begin(), population.end()) - population.begin());
    int root = main_root;
    if (model.launch_root >= 0) {
        root = model.launch_root;
    } else if (model.clock_roots.size() > 1 && index % 8 == 7) {
        int turn = static_cast<int>((index / 8) % (model.clock_roots.size() - 1));
        root = turn >= main_root ? turn + 1 : turn;
    }
    pattern.root = root;
    for (size_t r = 0; r < model.root_select.size(); r++)
        pattern.value[model.source_index[model.root_select[r]]] = r == static_cast<size_t>(root);
    return pattern;
}

// ============================================================================
// Grading
// ============================================================================

std::vector<int> Generator::grade(const std::vector<Pattern> &set, const std::vector<int> &heads, bool reverse) const {
    std::vector<int> first(heads.size(), -1);
    std::vector<Pattern> ordered = set;
    if (reverse) std::reverse(ordered.begin(), ordered.end());
    Simulator simulator(model);
    int workers = std::max(1, threads);
    std::vector<Simulator::Scratch> scratch(workers);
    for (auto &s : scratch) simulator.prepare(s);
    std::vector<size_t> open(heads.size());
    for (size_t i = 0; i < heads.size(); i++) open[i] = i;

    for (size_t start = 0; start < ordered.size() && !open.empty(); start += 64) {
        PatternBlock block;
        block.load(model, ordered, start);
        simulator.simulate(block);
        uint64_t valid = block.count == 64 ? ~0ull : ((1ull << block.count) - 1);
        std::vector<uint64_t> mask(open.size(), 0);
        std::vector<std::thread> pool;
        for (int w = 0; w < workers; w++) {
            pool.emplace_back([&, w]() {
                size_t from = open.size() * w / workers, to = open.size() * (w + 1) / workers;
                for (size_t i = from; i < to; i++) {
                    const Fault &fault = list.faults[heads[open[i]]];
                    uint64_t lanes = valid;
                    if (!model.launch_signal.empty()) lanes &= launch_lanes(model, simulator, fault);
                    mask[i] = lanes ? simulator.propagate(list, fault, scratch[w], lanes, model.observed) : 0;
                }
            });
        }
        for (auto &thread : pool) thread.join();
        std::vector<size_t> still;
        for (size_t i = 0; i < open.size(); i++) {
            if (mask[i]) {
                int bit = __builtin_ctzll(mask[i]);
                size_t index = start + bit;
                first[open[i]] = static_cast<int>(reverse ? ordered.size() - 1 - index : index);
            } else {
                still.push_back(open[i]);
            }
        }
        open = std::move(still);
    }
    return first;
}

// ============================================================================
// Random phase
// ============================================================================

void Generator::random_phase(int max_blocks) {
    auto start = std::chrono::steady_clock::now();
    std::vector<int> open;
    for (int h : list.heads)
        if (list.faults[h].cls == FaultClass::Open) open.push_back(h);
    size_t total = open.size();

    for (int b = 0; b < max_blocks && !open.empty(); b++) {
        std::vector<Pattern> block;
        for (int i = 0; i < 64; i++) block.push_back(random_pattern(static_cast<size_t>(b) * 64 + i));
        std::vector<int> first = grade(block, open, false);
        std::vector<bool> useful(64, false);
        std::vector<int> still;
        int found = 0;
        for (size_t i = 0; i < open.size(); i++) {
            if (first[i] >= 0) {
                useful[first[i]] = true;
                list.faults[open[i]].cls = FaultClass::Detected;
                found++;
            } else {
                still.push_back(open[i]);
            }
        }
        for (int i = 0; i < 64; i++)
            if (useful[i]) patterns.push_back(block[i]), random_kept++;
        open = std::move(still);
        random_blocks++;
        note("random block " + std::to_string(b) + ": " + std::to_string(found) + " detected, " +
             std::to_string(open.size()) + " of " + std::to_string(total) + " left");
        // Random patterns stop paying once a block finds few faults.
        if (found < std::max<size_t>(16, total / 5000)) break;
    }
    random_seconds = seconds_since(start);
}

// ============================================================================
// Compaction and final grading
// ============================================================================

// Patterns are graded in reverse order and those that detect nothing new are
// dropped; the kept set is then graded forward from scratch, and only that
// grading gives the detected class.
void Generator::compact_and_grade() {
    auto start = std::chrono::steady_clock::now();
    std::vector<int> candidates;
    for (int h : list.heads) {
        FaultClass c = list.faults[h].cls;
        if (c == FaultClass::Detected || c == FaultClass::Open || c == FaultClass::Undecided ||
            c == FaultClass::Redundant || c == FaultClass::Constrained || c == FaultClass::Blocked ||
            c == FaultClass::NoLaunch || c == FaultClass::OtherDomain)
            candidates.push_back(h);
    }
    std::vector<int> targets;
    for (int h : candidates)
        if (list.faults[h].cls == FaultClass::Detected) targets.push_back(h);
    std::vector<int> last = grade(patterns, targets, true);
    std::vector<bool> keep(patterns.size(), false);
    for (int index : last)
        if (index >= 0) keep[index] = true;
    std::vector<Pattern> kept;
    for (size_t p = 0; p < patterns.size(); p++)
        if (keep[p]) kept.push_back(patterns[p]);
    dropped_by_compaction = static_cast<int>(patterns.size() - kept.size());
    patterns = std::move(kept);

    std::vector<int> first = grade(patterns, candidates, false);
    for (size_t i = 0; i < candidates.size(); i++) {
        Fault &fault = list.faults[candidates[i]];
        if (first[i] >= 0) {
            if (fault.cls == FaultClass::Redundant || fault.cls == FaultClass::Constrained || fault.cls == FaultClass::Blocked ||
                fault.cls == FaultClass::NoLaunch || fault.cls == FaultClass::OtherDomain)
                contradictions++;
            fault.cls = FaultClass::Detected;
            fault.detected_by = first[i];
        } else if (fault.cls == FaultClass::Detected) {
            fault.cls = FaultClass::Undecided;
            demoted++;
        } else if (fault.cls == FaultClass::Open && sat_limit < 0) {
            fault.cls = FaultClass::Undecided;
        }
    }
    final_seconds = seconds_since(start);
}
