// ============================================================================
// memory.cpp
// Tie cell faults on SRAM pins, detected by the memory self-test
// ============================================================================

#include "atpg.h"

#include <fstream>
#include <map>
#include <sstream>

namespace {

std::string plain(const std::string &name) {
    std::string result;
    for (char c : name)
        if (c != '\\' && c != ' ') result += c;
    return result;
}

std::string base_of(const std::string &pin) {
    size_t bracket = pin.find('[');
    return bracket == std::string::npos ? pin : pin.substr(0, bracket);
}

int bit_of(const std::string &pin) {
    size_t bracket = pin.find('[');
    return bracket == std::string::npos ? 0 : std::stoi(pin.substr(bracket + 1));
}

// Levels above the macro: the instance name without its last level
std::string target_of(const std::string &macro) {
    std::string name = plain(macro);
    size_t dot = name.rfind('.');
    return dot == std::string::npos ? name : name.substr(0, dot);
}

}  // namespace

std::vector<MemoryPinFault> memory_pin_faults(const Model &model) {
    const Netlist &net = *model.netlist;
    const Library &lib = *model.library;
    std::vector<MemoryPinFault> result;
    for (size_t i = 0; i < net.instances.size(); i++) {
        const Instance &tie = net.instances[i];
        const CellType &cell = lib.cells[tie.type];
        if (cell.kind != Kind::Tie) continue;
        for (size_t pin = 0; pin < cell.pins.size(); pin++) {
            if (!cell.output[pin] || tie.nets[pin] < 0) continue;
            int id = tie.nets[pin];
            const auto &loads = model.net_loads[id];
            if (loads.size() != 1 || model.net_port_loads[id] != 0) continue;
            auto [load, load_pin] = loads[0];
            const Instance &macro = net.instances[load];
            const CellType &mcell = lib.cells[macro.type];
            if (mcell.kind != Kind::Macro) continue;
            std::string name = mcell.pins[load_pin];
            std::string base = base_of(name);
            if (base != "A_BM" && base != "A_BIST_BM" && base != "A_BIST_EN") continue;
            if (base == "A_BIST_BM") {
                // Unread where the port select is tied low
                auto found = mcell.pin_index.find("A_BIST_EN");
                if (found == mcell.pin_index.end()) continue;
                int select = macro.nets[found->second];
                int d = select >= 0 ? model.net_driver_instance[select] : -1;
                if (select == net.zero) continue;
                if (d >= 0 && lib.cells[net.instances[d].type].kind == Kind::Tie &&
                    !eval_code(lib.cells[net.instances[d].type].function[model.net_driver_pin[select]], {}))
                    continue;
            }
            int tied = eval_code(cell.function[pin], {}) ? 1 : 0;
            result.push_back({static_cast<int>(i), static_cast<int>(pin), 1 - tied, macro.name, name});
        }
    }
    return result;
}

void write_memory_pins(const Model &model, const std::string &path) {
    std::ofstream out(path);
    if (!out) fail("cannot write " + path);
    const Netlist &net = *model.netlist;
    out << "# tie target pin bit stuck: tie cells whose one load is an SRAM pin that the memory self-test reads\n";
    for (const MemoryPinFault &f : memory_pin_faults(model))
        out << plain(net.instances[f.tie].name) << " " << target_of(f.macro) << " " << base_of(f.macro_pin) << " "
            << bit_of(f.macro_pin) << " " << f.stuck << "\n";
    if (!out) fail("cannot write " + path);
}

// Each result line: tie target pin bit stuck fail_bits done events cycles.
// The file must hold exactly the faults that this netlist lists, each run
// with its fault acting; a fault counts as detected where a memory was
// flagged.
int read_memory_test(const Model &model, FaultList &list, const std::string &path, int *flagged) {
    *flagged = 0;
    const Netlist &net = *model.netlist;
    std::ifstream in(path);
    if (!in) fail("cannot read " + path);
    std::map<std::string, MemoryPinFault> expected;
    for (const MemoryPinFault &f : memory_pin_faults(model)) {
        std::ostringstream key;
        key << plain(net.instances[f.tie].name) << " " << target_of(f.macro) << " " << base_of(f.macro_pin) << " "
            << bit_of(f.macro_pin) << " " << f.stuck;
        expected[key.str()] = f;
    }
    std::map<std::string, bool> seen;
    bool good_run = false;
    std::string line;
    int classed = 0, number = 0;
    while (std::getline(in, line)) {
        number++;
        if (line.rfind("# run without a fault: done", 0) == 0) {
            if (line.find("MBIST_FAIL 0000") == std::string::npos) fail(path + ": the run without a fault flagged a memory");
            good_run = true;
            continue;
        }
        if (line.empty() || line[0] == '#') continue;
        std::istringstream fields(line);
        std::string tie, target, pin, fail_bits;
        int bit, stuck, done;
        long long events, cycles;
        if (!(fields >> tie >> target >> pin >> bit >> stuck >> fail_bits >> done >> events >> cycles))
            fail(path + ":" + std::to_string(number) + ": unreadable line");
        std::ostringstream key;
        key << tie << " " << target << " " << pin << " " << bit << " " << stuck;
        auto found = expected.find(key.str());
        if (found == expected.end()) fail(path + ":" + std::to_string(number) + ": no such tie fault in the netlist: " + key.str());
        if (seen.count(key.str())) fail(path + ":" + std::to_string(number) + ": fault listed twice");
        seen[key.str()] = true;
        if (fail_bits.size() != 4 || fail_bits.find_first_not_of("0123456789abcdefABCDEF") != std::string::npos)
            fail(path + ":" + std::to_string(number) + ": unreadable MBIST_FAIL " + fail_bits);
        if (events <= 0) fail(path + ":" + std::to_string(number) + ": the pin fault never acted");
        if (std::stoul(fail_bits, nullptr, 16) == 0) continue;
        (*flagged)++;
        const MemoryPinFault &f = found->second;
        Fault &fault = list.faults[list.faults[list.id(f.tie, f.pin, f.stuck)].representative];
        if (fault.cls == FaultClass::Blocked) {
            fault.cls = FaultClass::MemoryDetected;
            classed++;
        }
    }
    if (!good_run) fail(path + ": no run without a fault");
    if (seen.size() != expected.size())
        fail(path + ": " + std::to_string(expected.size() - seen.size()) + " of the netlist's tie faults were not run");
    return classed;
}
