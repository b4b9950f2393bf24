// ============================================================================
// simulate.cpp
// Three-valued parallel-pattern fault simulation of the capture frame
// ============================================================================

#include "atpg.h"

namespace {

constexpr uint64_t ALL = ~0ull;

inline Value constant(int value) {
    return value ? Value{ALL, 0} : Value{0, ALL};
}

inline Value eval_terms(const Code &code, const Value *in) {
    Value stack[32];
    int top = 0;
    for (const Term &term : code) {
        switch (term.op) {
        case Term::Var: stack[top++] = in[term.var]; break;
        case Term::Zero: stack[top++] = {0, ALL}; break;
        case Term::One: stack[top++] = {ALL, 0}; break;
        case Term::Unknown: stack[top++] = {0, 0}; break;
        case Term::Not: std::swap(stack[top - 1].one, stack[top - 1].zero); break;
        case Term::And: {
            Value b = stack[--top], &a = stack[top - 1];
            a = {a.one & b.one, a.zero | b.zero};
            break;
        }
        case Term::Or: {
            Value b = stack[--top], &a = stack[top - 1];
            a = {a.one | b.one, a.zero & b.zero};
            break;
        }
        case Term::Xor: {
            Value b = stack[--top], &a = stack[top - 1];
            a = {(a.one & b.zero) | (a.zero & b.one), (a.zero & b.zero) | (a.one & b.one)};
            break;
        }
        }
    }
    return stack[0];
}

inline bool same(const Value &a, const Value &b, uint64_t valid) {
    return ((a.one ^ b.one) & valid) == 0 && ((a.zero ^ b.zero) & valid) == 0;
}

}  // namespace

Value eval_values(const Code &code, const Value *in) {
    return eval_terms(code, in);
}

Value eval_gate(const Gate &gate, const std::vector<Value> &good, const Simulator::Scratch *scratch,
                int stuck_input, int stuck_value) {
    Value in[16];
    if (gate.in.size() > 16) fail("gate with more than 16 inputs");
    for (size_t i = 0; i < gate.in.size(); i++) {
        int id = gate.in[i];
        if (static_cast<int>(i) == stuck_input) in[i] = constant(stuck_value);
        else if (scratch && scratch->stamp[id] == scratch->current) in[i] = scratch->value[id];
        else in[i] = good[id];
    }
    return eval_terms(*gate.code, in);
}

// ============================================================================
// Pattern blocks
// ============================================================================

void PatternBlock::load(const Model &model, const std::vector<Pattern> &patterns, size_t first) {
    source.assign(model.signal_count, Value{});
    count = static_cast<int>(std::min<size_t>(64, patterns.size() - first));
    for (int b = 0; b < count; b++) {
        const Pattern &pattern = patterns[first + b];
        uint64_t bit = 1ull << b;
        for (size_t s = 0; s < model.sources.size(); s++) {
            uint8_t value = pattern.value[s];
            if (value == 1) source[model.sources[s]].one |= bit;
            else if (value == 0) source[model.sources[s]].zero |= bit;
        }
    }
}

// ============================================================================
// Good machine
// ============================================================================

void Simulator::simulate(const PatternBlock &block) {
    good.assign(model.signal_count, Value{});
    for (int id : model.sources) good[id] = block.source[id];
    for (const Gate &gate : model.gates) good[gate.out] = eval_gate(gate, good, nullptr, -1, 0);
}

void Simulator::prepare(Scratch &scratch) const {
    scratch.value.assign(model.signal_count, Value{});
    scratch.stamp.assign(model.signal_count, 0);
    scratch.queued.assign(model.gates.size(), 0);
    int levels = model.gates.empty() ? 1 : model.gates.back().level + 1;
    scratch.bucket.assign(levels, {});
    scratch.current = 0;
}

// ============================================================================
// Faulty machine
// ============================================================================

uint64_t Simulator::propagate(const FaultList &list, const Fault &fault, Scratch &scratch, uint64_t valid,
                              const std::vector<bool> &watch) const {
    scratch.current++;
    scratch.touched.clear();
    uint64_t detected = 0;
    int low = static_cast<int>(scratch.bucket.size()), high = -1;

    auto push_readers = [&](int signal) {
        for (int g : model.fanout[signal]) {
            if (scratch.queued[g] == scratch.current) continue;
            scratch.queued[g] = scratch.current;
            int level = model.gates[g].level;
            scratch.bucket[level].push_back(g);
            low = std::min(low, level);
            high = std::max(high, level);
        }
    };
    auto settle = [&](int signal, Value value) {
        if (same(value, good[signal], valid)) return;
        scratch.value[signal] = value;
        scratch.stamp[signal] = scratch.current;
        scratch.touched.push_back(signal);
        if (watch[signal]) {
            const Value &g = good[signal];
            detected |= ((g.one & value.zero) | (g.zero & value.one)) & valid;
        }
        push_readers(signal);
    };

    const Instance &inst = model.netlist->instances[fault.instance];
    const CellType &cell = model.library->cells[inst.type];
    if (cell.output[fault.pin]) {
        int signal = inst.nets[fault.pin];
        if (signal < 0 || model.driver[signal] < 0) return 0;
        settle(signal, constant(fault.stuck));
    } else {
        for (auto [g, input] : list.sites[list.pin_base[fault.instance] + fault.pin]) {
            const Gate &gate = model.gates[g];
            settle(gate.out, eval_gate(gate, good, &scratch, input, fault.stuck));
        }
    }

    for (int level = low; level <= high; level++) {
        auto &bucket = scratch.bucket[level];
        for (size_t i = 0; i < bucket.size(); i++) {
            const Gate &gate = model.gates[bucket[i]];
            settle(gate.out, eval_gate(gate, good, &scratch, -1, 0));
        }
        bucket.clear();
    }
    return detected;
}
