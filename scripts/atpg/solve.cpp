// ============================================================================
// solve.cpp
// SAT-based generation and proofs on a fault's cone
// ============================================================================

#include "atpg.h"

#include <algorithm>
#include <atomic>
#include <chrono>
#include <cstdio>
#include <fstream>
#include <set>
#include <sstream>
#include <thread>

namespace {

// A signal in clauses: literals for "is one" and "is zero". A two-valued
// signal has zero == -one; an unknown one has both false.
struct Rail {
    int one, zero;
};

struct Cnf {
    int variables = 1;                      // variable 1 is true
    std::vector<int> clauses;               // zero separated
    size_t clause_count = 1;
    Cnf() { clauses = {1, 0}; }

    int fresh() { return ++variables; }
    void add(std::initializer_list<int> literals) {
        clauses.insert(clauses.end(), literals.begin(), literals.end());
        clauses.push_back(0);
        clause_count++;
    }
    void add(const std::vector<int> &literals) {
        clauses.insert(clauses.end(), literals.begin(), literals.end());
        clauses.push_back(0);
        clause_count++;
    }
    int both(int a, int b) {
        if (a == -1 || b == -1 || a == -b) return -1;
        if (a == 1) return b;
        if (b == 1 || a == b) return a;
        int v = fresh();
        add({-v, a});
        add({-v, b});
        add({v, -a, -b});
        return v;
    }
    int either(int a, int b) { return -both(-a, -b); }
    int differ(int a, int b) {
        if (a == 1) return -b;
        if (a == -1) return b;
        if (b == 1) return -a;
        if (b == -1) return a;
        if (a == b) return -1;
        if (a == -b) return 1;
        int v = fresh();
        add({-v, a, b});
        add({-v, -a, -b});
        add({v, -a, b});
        add({v, a, -b});
        return v;
    }
};

bool binary(const Rail &r) { return r.zero == -r.one; }

Rail encode(Cnf &cnf, const Code &code, const std::vector<Rail> &in) {
    std::vector<Rail> stack;
    for (const Term &term : code) {
        switch (term.op) {
        case Term::Var: stack.push_back(in[term.var]); break;
        case Term::Zero: stack.push_back({-1, 1}); break;
        case Term::One: stack.push_back({1, -1}); break;
        case Term::Unknown: stack.push_back({-1, -1}); break;
        case Term::Not: std::swap(stack.back().one, stack.back().zero); break;
        default: {
            Rail b = stack.back();
            stack.pop_back();
            Rail a = stack.back();
            Rail r;
            if (term.op == Term::And) {
                r.one = cnf.both(a.one, b.one);
                r.zero = binary(a) && binary(b) ? -r.one : cnf.either(a.zero, b.zero);
            } else if (term.op == Term::Or) {
                r.one = cnf.either(a.one, b.one);
                r.zero = binary(a) && binary(b) ? -r.one : cnf.both(a.zero, b.zero);
            } else if (binary(a) && binary(b)) {
                r.one = cnf.differ(a.one, b.one);
                r.zero = -r.one;
            } else {
                r.one = cnf.either(cnf.both(a.one, b.zero), cnf.both(a.zero, b.one));
                r.zero = cnf.either(cnf.both(a.zero, b.zero), cnf.both(a.one, b.one));
            }
            stack.back() = r;
        }
        }
    }
    return stack.back();
}

enum class Outcome { Sat, Unsat, Unknown };

// Calls stopped by the wall-clock limit rather than the conflict budget
std::atomic<int> expired_calls{0};

struct Mode {
    bool three_valued;      // macro outputs and unchained flops unknown
    bool protocol;          // held ports at their capture values
};

struct Job {
    Outcome outcome = Outcome::Unknown;
    std::vector<std::pair<int, uint8_t>> cube;      // source index, value
    int root = -1;
    double seconds = 0;
};

}  // namespace

// ============================================================================
// Cone and clauses
// ============================================================================

namespace {

struct Solver {
    const Model &model;
    const FaultList &list;
    std::string solver;
    std::string scratch_path;
    double timeout;
    long conflicts;

    Outcome run(const Cnf &cnf, std::vector<bool> &assignment) const {
        {
            std::ofstream out(scratch_path);
            out << "p cnf " << cnf.variables << " " << cnf.clause_count << "\n";
            std::string line;
            for (int literal : cnf.clauses) {
                line += std::to_string(literal);
                if (literal == 0) {
                    line += "\n";
                    out << line;
                    line.clear();
                } else {
                    line += " ";
                }
            }
            if (!out) fail("cannot write " + scratch_path);
        }
        // z3 stops at a conflict budget, which gives the same answer on every
        // run; the wall-clock limit of yices-sat does not.
        bool budget = solver.find("z3") != std::string::npos;
        std::ostringstream command;
        if (budget)
            command << "timeout " << timeout << " " << solver << " -dimacs sat.max_conflicts=" << conflicts << " "
                    << scratch_path << " 2>&1";
        else
            command << "timeout " << timeout << " " << solver << " -m " << scratch_path << " 2>&1";
        FILE *pipe = popen(command.str().c_str(), "r");
        if (!pipe) fail("cannot start " + solver);
        std::string output;
        char buffer[65536];
        size_t n;
        while ((n = fread(buffer, 1, sizeof buffer, pipe)) > 0) output.append(buffer, n);
        int status = pclose(pipe);
        std::istringstream in(output);
        std::string first;
        in >> first;
        if (budget && first == "s") {
            in >> first;
            first = first == "SATISFIABLE" ? "sat" : first == "UNSATISFIABLE" ? "unsat" : "unknown";
            if (first == "unknown") return Outcome::Unknown;
        }
        if (first == "unsat") return Outcome::Unsat;
        if (first != "sat") {
            if (WIFEXITED(status) && WEXITSTATUS(status) == 124) {
                expired_calls++;
                return Outcome::Unknown;
            }
            fail(solver + " answered '" + output.substr(0, 200) + "'");
        }
        assignment.assign(cnf.variables + 1, false);
        long literal;
        std::string word;
        while (in >> word) {
            if (word == "v") continue;
            literal = std::stol(word);
            if (literal == 0) continue;
            long v = literal > 0 ? literal : -literal;
            if (v <= cnf.variables) assignment[v] = literal > 0;
        }
        return Outcome::Sat;
    }

    Job solve(const Fault &fault, Mode mode) const {
        Job job;
        const Instance &inst = model.netlist->instances[fault.instance];
        const CellType &cell = model.library->cells[inst.type];
        bool output = cell.output[fault.pin];

        // Gates that carry the fault effect
        std::vector<int> effect_gates;
        std::set<int> effect_signals;
        std::vector<std::pair<int, int>> branch;
        std::vector<int> frontier;
        if (output) {
            int s = inst.nets[fault.pin];
            effect_signals.insert(s);
            frontier.push_back(s);
        } else {
            for (auto site : list.sites[list.pin_base[fault.instance] + fault.pin]) {
                branch.push_back(site);
                if (effect_signals.insert(model.gates[site.first].out).second) {
                    effect_gates.push_back(site.first);
                    frontier.push_back(model.gates[site.first].out);
                }
            }
        }
        std::set<int> queued(effect_gates.begin(), effect_gates.end());
        while (!frontier.empty()) {
            int s = frontier.back();
            frontier.pop_back();
            for (int g : model.fanout[s]) {
                if (!queued.insert(g).second) continue;
                effect_gates.push_back(g);
                if (effect_signals.insert(model.gates[g].out).second) frontier.push_back(model.gates[g].out);
            }
        }
        std::vector<int> observed;
        for (int s : effect_signals)
            if (model.observed[s]) observed.push_back(s);
        if (observed.empty()) {
            job.outcome = Outcome::Unsat;
            return job;
        }

        // Good machine over the fan-in of every gate above
        std::vector<int> good_gates;
        std::vector<bool> needed(model.gates.size(), false);
        std::vector<int> stack;
        for (int g : effect_gates) stack.push_back(g);
        if (output && model.driver[inst.nets[fault.pin]] >= 0) stack.push_back(model.driver[inst.nets[fault.pin]]);
        int launch_site = -1;
        if (!model.launch_signal.empty()) {
            if (inst.nets[fault.pin] < 0) {
                job.outcome = Outcome::Unsat;
                return job;
            }
            launch_site = model.launch_signal[inst.nets[fault.pin]];
            if (model.driver[launch_site] >= 0) stack.push_back(model.driver[launch_site]);
        }
        while (!stack.empty()) {
            int g = stack.back();
            stack.pop_back();
            if (needed[g]) continue;
            needed[g] = true;
            for (int s : model.gates[g].in)
                if (model.driver[s] >= 0 && !needed[model.driver[s]]) stack.push_back(model.driver[s]);
        }
        for (size_t g = 0; g < model.gates.size(); g++)
            if (needed[g]) good_gates.push_back(static_cast<int>(g));

        Cnf cnf;
        std::map<int, Rail> good, bad;
        std::map<int, int> source_var;
        std::vector<int> root_vars;
        auto source = [&](int s) -> Rail {
            auto found = good.find(s);
            if (found != good.end()) return found->second;
            Rail r;
            int index = model.source_index[s];
            if (index < 0) {
                // unchained flop state or an open signal
                if (mode.three_valued) r = {-1, -1};
                else {
                    int v = cnf.fresh();
                    r = {v, -v};
                }
            } else if (model.launch_root >= 0 && model.source_index[s] >= 0 &&
                       std::find(model.root_select.begin(), model.root_select.end(), s) != model.root_select.end()) {
                r = s == model.root_select[model.launch_root] ? Rail{1, -1} : Rail{-1, 1};
            } else {
                int held = -1;
                if (mode.protocol) {
                    for (size_t i = 0; i < model.inputs.size(); i++) {
                        if (model.inputs[i] != s) continue;
                        auto h = model.held.find(model.input_names[i]);
                        if (h != model.held.end()) held = h->second;
                    }
                }
                if (held >= 0) {
                    r = held ? Rail{1, -1} : Rail{-1, 1};
                } else {
                    int v = cnf.fresh();
                    r = {v, -v};
                    source_var[index] = v;
                    if (std::find(model.root_select.begin(), model.root_select.end(), s) != model.root_select.end())
                        root_vars.push_back(v);
                }
            }
            good[s] = r;
            return r;
        };
        for (int g : good_gates) {
            const Gate &gate = model.gates[g];
            std::vector<Rail> in;
            for (int s : gate.in) in.push_back(model.driver[s] >= 0 ? good.at(s) : source(s));
            Rail r;
            bool macro_output = gate.instance >= 0 && model.library->cells[model.netlist->instances[gate.instance].type].kind == Kind::Macro;
            if (macro_output && !mode.three_valued) {
                int v = cnf.fresh();
                r = {v, -v};
            } else {
                r = encode(cnf, *gate.code, in);
            }
            good[gate.out] = r;
        }
        for (int s : effect_signals)
            if (!good.count(s)) good[s] = source(s);

        // The site holds the stuck value in the launch frame.
        if (launch_site >= 0) {
            Rail launch = model.driver[launch_site] >= 0 ? good.at(launch_site) : source(launch_site);
            int literal = fault.stuck ? launch.one : launch.zero;
            if (literal == -1) {
                job.outcome = Outcome::Unsat;
                return job;
            }
            cnf.add({literal});
        }
        if (root_vars.size() > 1) {
            cnf.add(root_vars);
            for (size_t a = 0; a < root_vars.size(); a++)
                for (size_t b = a + 1; b < root_vars.size(); b++) cnf.add({-root_vars[a], -root_vars[b]});
        }

        // Faulty machine
        Rail stuck = fault.stuck ? Rail{1, -1} : Rail{-1, 1};
        if (output) bad[inst.nets[fault.pin]] = stuck;
        std::sort(effect_gates.begin(), effect_gates.end());
        for (int g : effect_gates) {
            const Gate &gate = model.gates[g];
            std::vector<Rail> in;
            for (size_t i = 0; i < gate.in.size(); i++) {
                int s = gate.in[i];
                auto found = bad.find(s);
                in.push_back(found != bad.end() ? found->second : good.at(s));
            }
            for (auto [bg, input] : branch)
                if (bg == g) in[input] = stuck;
            bad[gate.out] = encode(cnf, *gate.code, in);
        }

        std::vector<int> detect;
        for (int s : observed) {
            Rail gr = good.at(s), fr = bad.at(s);
            int d = cnf.either(cnf.both(gr.one, fr.zero), cnf.both(gr.zero, fr.one));
            if (d == 1) {
                detect = {1};
                break;
            }
            if (d != -1) detect.push_back(d);
        }
        if (detect.empty()) {
            job.outcome = Outcome::Unsat;
            return job;
        }
        cnf.add(detect);

        auto start = std::chrono::steady_clock::now();
        std::vector<bool> assignment;
        job.outcome = run(cnf, assignment);
        job.seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
        if (job.outcome == Outcome::Sat) {
            for (auto [index, v] : source_var) {
                int s = model.sources[index];
                bool value = assignment[v];
                bool is_root = false;
                for (size_t r = 0; r < model.root_select.size(); r++)
                    if (model.root_select[r] == s) {
                        is_root = true;
                        if (value) job.root = static_cast<int>(r);
                    }
                if (!is_root) job.cube.push_back({index, static_cast<uint8_t>(value)});
            }
        }
        return job;
    }
};

}  // namespace

// ============================================================================
// Phase
// ============================================================================

void Generator::sat_phase() {
    auto start = std::chrono::steady_clock::now();
    std::vector<int> open;
    for (int h : list.heads)
        if (list.faults[h].cls == FaultClass::Open) open.push_back(h);
    if (sat_limit >= 0 && static_cast<int>(open.size()) > sat_limit) open.resize(sat_limit);
    note("SAT phase: " + std::to_string(open.size()) + " faults");
    int workers = std::max(1, threads);
    std::vector<Solver> solvers;
    for (int w = 0; w < workers; w++)
        solvers.push_back({model, list, solver, scratch_dir + "/cone_" + std::to_string(w) + ".cnf", sat_timeout, sat_conflicts});

    const size_t batch_size = 64;
    size_t next = 0;
    while (next < open.size()) {
        std::vector<int> batch;
        while (next < open.size() && batch.size() < batch_size) {
            int h = open[next++];
            if (list.faults[h].cls == FaultClass::Open) batch.push_back(h);
        }
        if (batch.empty()) break;

        // Test cubes in the protocol with unknown macros
        std::vector<Job> jobs(batch.size());
        std::vector<std::thread> pool;
        for (int w = 0; w < workers; w++) {
            pool.emplace_back([&, w]() {
                for (size_t i = w; i < batch.size(); i += workers)
                    jobs[i] = solvers[w].solve(list.faults[batch[i]], {true, true});
            });
        }
        for (auto &t : pool) t.join();
        sat_calls += static_cast<int>(batch.size());
        targeted += static_cast<int>(batch.size());

        // Untestable faults: a two-valued proof with the macros free tells
        // blocked from untestable, and one with the ports free too tells
        // constrained from redundant.
        std::vector<int> proofs;
        for (size_t i = 0; i < batch.size(); i++)
            if (jobs[i].outcome == Outcome::Unsat) proofs.push_back(static_cast<int>(i));
        std::vector<Outcome> free_macros(batch.size()), free_ports(batch.size(), Outcome::Unknown);
        pool.clear();
        for (int w = 0; w < workers; w++) {
            pool.emplace_back([&, w]() {
                for (size_t k = w; k < proofs.size(); k += workers) {
                    int i = proofs[k];
                    free_macros[i] = solvers[w].solve(list.faults[batch[i]], {false, true}).outcome;
                    if (free_macros[i] == Outcome::Unsat)
                        free_ports[i] = solvers[w].solve(list.faults[batch[i]], {false, false}).outcome;
                }
            });
        }
        for (auto &t : pool) t.join();
        for (int i : proofs) {
            Fault &fault = list.faults[batch[i]];
            sat_calls += 1 + (free_macros[i] == Outcome::Unsat ? 1 : 0);
            if (free_macros[i] == Outcome::Sat) fault.cls = FaultClass::Blocked;
            else if (free_macros[i] == Outcome::Unknown) fault.cls = FaultClass::Undecided, timeouts++;
            else if (free_ports[i] == Outcome::Unsat) fault.cls = FaultClass::Redundant;
            else if (free_ports[i] == Outcome::Sat) fault.cls = FaultClass::Constrained;
            else fault.cls = FaultClass::Undecided, timeouts++;
        }
        for (size_t i = 0; i < batch.size(); i++)
            if (jobs[i].outcome == Outcome::Unknown) list.faults[batch[i]].cls = FaultClass::Undecided, timeouts++;

        // Cubes merged greedily in fault order, the rest filled at random
        std::vector<Pattern> built;
        std::vector<std::vector<bool>> assigned;
        std::vector<int> target_pattern(batch.size(), -1);
        for (size_t i = 0; i < batch.size(); i++) {
            if (jobs[i].outcome != Outcome::Sat) continue;
            const Job &job = jobs[i];
            int place = -1;
            for (size_t p = 0; p < built.size() && place < 0; p++) {
                if (job.root >= 0 && built[p].root >= 0 && built[p].root != job.root) continue;
                bool fits = true;
                for (auto [index, value] : job.cube)
                    if (assigned[p][index] && built[p].value[index] != value) {
                        fits = false;
                        break;
                    }
                if (fits) place = static_cast<int>(p);
            }
            if (place < 0) {
                Pattern fresh = random_pattern(1000000 + patterns.size() + built.size());
                fresh.root = -1;
                built.push_back(fresh);
                assigned.emplace_back(model.sources.size(), false);
                place = static_cast<int>(built.size()) - 1;
            }
            for (auto [index, value] : job.cube) {
                built[place].value[index] = value;
                assigned[place][index] = true;
            }
            if (job.root >= 0) built[place].root = job.root;
            target_pattern[i] = place;
        }
        for (Pattern &pattern : built) {
            if (pattern.root < 0) pattern.root = model.launch_root >= 0 ? model.launch_root : 0;
            for (size_t r = 0; r < model.root_select.size(); r++)
                pattern.value[model.source_index[model.root_select[r]]] = r == static_cast<size_t>(pattern.root);
        }

        if (!built.empty()) {
            std::vector<int> rest;
            for (size_t k = next; k < open.size(); k++)
                if (list.faults[open[k]].cls == FaultClass::Open) rest.push_back(open[k]);
            std::vector<int> targets;
            for (size_t i = 0; i < batch.size(); i++)
                if (jobs[i].outcome == Outcome::Sat) targets.push_back(batch[i]);
            std::vector<int> all = targets;
            all.insert(all.end(), rest.begin(), rest.end());
            std::vector<int> first = grade(built, all, false);
            std::vector<bool> useful(built.size(), false);
            for (size_t k = 0; k < all.size(); k++) {
                if (first[k] < 0) {
                    if (k < targets.size()) {
                        list.faults[all[k]].cls = FaultClass::Undecided;
                        sat_missed++;
                    }
                    continue;
                }
                list.faults[all[k]].cls = FaultClass::Detected;
                useful[first[k]] = true;
            }
            for (size_t p = 0; p < built.size(); p++)
                if (useful[p]) patterns.push_back(built[p]), sat_patterns++;
        }
        note("SAT batch up to " + std::to_string(next) + " of " + std::to_string(open.size()) + ": " +
             std::to_string(built.size()) + " patterns, " + std::to_string(patterns.size()) + " in all, " +
             std::to_string(static_cast<int>(std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count())) +
             " s");
    }
    wall_stops = expired_calls.load();
    sat_seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
}
