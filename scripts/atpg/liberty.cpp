// ============================================================================
// liberty.cpp
// Cell functions read from Liberty
// ============================================================================

#include "atpg.h"

#include <cctype>
#include <cstring>
#include <fstream>
#include <memory>
#include <stdexcept>
#include <sstream>

// ============================================================================
// Function strings
// ============================================================================

namespace {

struct FunctionParser {
    const std::string &text;
    const std::map<std::string, int> &pins;
    const std::string &where;
    size_t at = 0;
    Code code;

    void skip() {
        while (at < text.size() && isspace(static_cast<unsigned char>(text[at]))) at++;
    }

    [[noreturn]] void error(const std::string &what) {
        fail(where + ": cannot read function \"" + text + "\": " + what);
    }

    bool starts_operand() {
        skip();
        if (at >= text.size()) return false;
        char c = text[at];
        return c == '(' || c == '!' || isalnum(static_cast<unsigned char>(c)) || c == '_';
    }

    void primary() {
        skip();
        if (at >= text.size()) error("operand expected");
        char c = text[at];
        if (c == '(') {
            at++;
            alternatives();
            skip();
            if (at >= text.size() || text[at] != ')') error("')' expected");
            at++;
        } else if (c == '!') {
            at++;
            primary();
            code.push_back({Term::Not, 0});
            return;
        } else if (isalnum(static_cast<unsigned char>(c)) || c == '_') {
            size_t start = at;
            while (at < text.size() && (isalnum(static_cast<unsigned char>(text[at])) || text[at] == '_'
                                        || text[at] == '[' || text[at] == ']'))
                at++;
            std::string word = text.substr(start, at - start);
            if (word == "0") {
                code.push_back({Term::Zero, 0});
            } else if (word == "1") {
                code.push_back({Term::One, 0});
            } else {
                auto found = pins.find(word);
                if (found == pins.end()) error("unknown pin " + word);
                code.push_back({Term::Var, static_cast<uint16_t>(found->second)});
            }
        } else {
            error(std::string("unexpected '") + c + "'");
        }
        skip();
        while (at < text.size() && text[at] == '\'') {
            at++;
            code.push_back({Term::Not, 0});
            skip();
        }
    }

    void exclusive() {
        primary();
        skip();
        while (at < text.size() && text[at] == '^') {
            at++;
            primary();
            code.push_back({Term::Xor, 0});
            skip();
        }
    }

    void conjunction() {
        exclusive();
        for (;;) {
            skip();
            if (at < text.size() && (text[at] == '*' || text[at] == '&')) {
                at++;
            } else if (!starts_operand()) {
                break;
            }
            exclusive();
            code.push_back({Term::And, 0});
        }
    }

    void alternatives() {
        conjunction();
        skip();
        while (at < text.size() && (text[at] == '+' || text[at] == '|')) {
            at++;
            conjunction();
            code.push_back({Term::Or, 0});
            skip();
        }
    }
};

}  // namespace

Code parse_function(const std::string &text, const std::map<std::string, int> &pins,
                    const std::string &where) {
    FunctionParser parser{text, pins, where};
    parser.alternatives();
    parser.skip();
    if (parser.at != text.size()) parser.error("trailing text");
    return parser.code;
}

bool eval_code(const Code &code, const std::vector<bool> &inputs) {
    std::vector<bool> stack;
    for (const Term &term : code) {
        switch (term.op) {
        case Term::Var: stack.push_back(inputs[term.var]); break;
        case Term::Zero: stack.push_back(false); break;
        case Term::One: stack.push_back(true); break;
        case Term::Unknown: fail("unknown value in a two-valued evaluation");
        case Term::Not: stack.back() = !stack.back(); break;
        default: {
            bool b = stack.back();
            stack.pop_back();
            bool a = stack.back();
            stack.back() = term.op == Term::And ? (a && b) : term.op == Term::Or ? (a || b) : (a != b);
        }
        }
    }
    return stack.back();
}

// ============================================================================
// Liberty groups
// ============================================================================

namespace {

struct Group {
    std::string type;
    std::vector<std::string> args;
    std::vector<std::pair<std::string, std::string>> attributes;
    std::vector<std::unique_ptr<Group>> children;

    std::string attribute(const std::string &name) const {
        for (const auto &[key, value] : attributes)
            if (key == name) return value;
        return "";
    }
    bool has(const std::string &name) const {
        for (const auto &[key, value] : attributes)
            if (key == name) return true;
        return false;
    }
};

struct Reader {
    std::string text;
    std::string path;
    size_t at = 0;
    int line = 1;

    [[noreturn]] void error(const std::string &what) {
        fail(path + ":" + std::to_string(line) + ": " + what);
    }

    void skip() {
        for (;;) {
            while (at < text.size() && (isspace(static_cast<unsigned char>(text[at])) || text[at] == '\\')) {
                if (text[at] == '\n') line++;
                at++;
            }
            if (text.compare(at, 2, "/*") == 0) {
                size_t end = text.find("*/", at + 2);
                if (end == std::string::npos) error("comment not closed");
                for (size_t i = at; i < end; i++)
                    if (text[i] == '\n') line++;
                at = end + 2;
            } else if (text.compare(at, 2, "//") == 0) {
                while (at < text.size() && text[at] != '\n') at++;
            } else {
                return;
            }
        }
    }

    // A word, a quoted string (quotes dropped, continuations removed) or a
    // single punctuation character.
    std::string token(bool *quoted = nullptr) {
        skip();
        if (quoted) *quoted = false;
        if (at >= text.size()) return "";
        char c = text[at];
        if (c == '"') {
            std::string value;
            at++;
            while (at < text.size() && text[at] != '"') {
                if (text[at] == '\\' && at + 1 < text.size() && (text[at + 1] == '\n' || text[at + 1] == '\r')) {
                    at++;
                    continue;
                }
                if (text[at] == '\n') line++;
                value += text[at++];
            }
            if (at >= text.size()) error("string not closed");
            at++;
            if (quoted) *quoted = true;
            return value;
        }
        if (strchr("(){}:;,", c)) {
            at++;
            return std::string(1, c);
        }
        size_t start = at;
        while (at < text.size() && !isspace(static_cast<unsigned char>(text[at])) && !strchr("(){}:;,\"", text[at]))
            at++;
        return text.substr(start, at - start);
    }

    std::string peek() {
        size_t saved = at;
        int saved_line = line;
        std::string value = token();
        at = saved;
        line = saved_line;
        return value;
    }

    void expect(const std::string &what) {
        std::string got = token();
        if (got != what) error("expected '" + what + "', found '" + got + "'");
    }

    // Reads the body of a group after its '{'.
    void body(Group &group) {
        for (;;) {
            std::string name = token();
            if (name == "}") return;
            if (name.empty()) error("end of file inside " + group.type);
            std::string next = token();
            if (next == ":") {
                // A simple attribute ends at ';' or, where that is missing, at
                // the end of its line.
                bool quoted = false;
                std::string value = token(&quoted);
                if (!quoted && (value == ";" || value == "}" || value.empty())) error("attribute " + name + " has no value");
                int start_line = line;
                for (;;) {
                    size_t saved = at;
                    int saved_line = line;
                    std::string part = token(&quoted);
                    if (!quoted && part == ";") break;
                    if (line != start_line || (!quoted && (part == "}" || part.empty()))) {
                        at = saved;
                        line = saved_line;
                        break;
                    }
                    value += " " + part;
                }
                group.attributes.emplace_back(name, value);
            } else if (next == "(") {
                std::vector<std::string> args;
                std::string current;
                for (;;) {
                    bool quoted = false;
                    std::string part = token(&quoted);
                    if (!quoted && part == ")") break;
                    if (part.empty()) error("arguments of " + name + " not closed");
                    if (!quoted && part == ",") {
                        args.push_back(current);
                        current.clear();
                    } else {
                        current += part;
                    }
                }
                if (!current.empty() || !args.empty()) args.push_back(current);
                std::string after = peek();
                if (after == "{") {
                    token();
                    auto child = std::make_unique<Group>();
                    child->type = name;
                    child->args = args;
                    body(*child);
                    group.children.push_back(std::move(child));
                } else {
                    if (after == ";") token();
                    std::string joined;
                    for (const auto &arg : args) joined += (joined.empty() ? "" : ",") + arg;
                    group.attributes.emplace_back(name, joined);
                }
            } else {
                error("unexpected '" + next + "' after " + name);
            }
        }
    }
};

std::string strip(const std::string &value) {
    size_t start = value.find_first_not_of(" \t\"");
    size_t end = value.find_last_not_of(" \t\"");
    return start == std::string::npos ? "" : value.substr(start, end - start + 1);
}

}  // namespace

// ============================================================================
// Cells
// ============================================================================

void Library::read(const std::string &path, bool black_box) {
    std::ifstream file(path);
    if (!file) fail("cannot open " + path);
    std::stringstream content;
    content << file.rdbuf();
    Reader reader{content.str(), path};

    std::string word = reader.token();
    if (word != "library") reader.error("library group expected");
    reader.expect("(");
    while (reader.token() != ")") {}
    reader.expect("{");
    Group library;
    library.type = "library";
    reader.body(library);

    std::map<std::string, std::pair<int, int>> bus_types;
    for (const auto &group : library.children)
        if (group->type == "type" && !group->args.empty())
            bus_types[group->args[0]] = {std::stoi(group->attribute("bit_from")), std::stoi(group->attribute("bit_to"))};

    for (const auto &group : library.children) {
        if (group->type != "cell" || group->args.empty()) continue;
        CellType cell;
        cell.name = strip(group->args[0]);
        try {
        std::map<std::string, const Group *> pin_groups;
        std::vector<std::string> functions;
        std::vector<std::string> directions;

        auto add_pin = [&](const std::string &name, const Group &pin, bool is_output) {
            cell.pin_index[name] = static_cast<int>(cell.pins.size());
            cell.pins.push_back(name);
            cell.output.push_back(is_output);
            cell.clock.push_back(strip(pin.attribute("clock")) == "true");
            functions.push_back(strip(pin.attribute("function")));
            pin_groups[name] = &pin;
        };

        for (const auto &child : group->children) {
            if (child->type == "pin") {
                std::string direction = strip(child->attribute("direction"));
                if (direction == "internal") continue;
                for (const auto &arg : child->args) {
                    std::string name = strip(arg);
                    if (direction != "input" && direction != "output")
                        fail(path + ": pin " + name + " of " + cell.name + " has direction '" + direction + "'");
                    add_pin(name, *child, direction == "output");
                }
            } else if (child->type == "bus") {
                std::string name = strip(child->args.at(0));
                std::string type = strip(child->attribute("bus_type"));
                std::string direction = strip(child->attribute("direction"));
                auto range = bus_types.find(type);
                if (range == bus_types.end()) fail(path + ": bus " + name + " of " + cell.name + " has no type " + type);
                if (direction != "input" && direction != "output")
                    fail(path + ": bus " + name + " of " + cell.name + " has direction '" + direction + "'");
                cell.buses[name] = range->second;
                int msb = range->second.first, lsb = range->second.second;
                int step = msb >= lsb ? -1 : 1;
                for (int bit = msb;; bit += step) {
                    add_pin(name + "[" + std::to_string(bit) + "]", *child, direction == "output");
                    if (bit == lsb) break;
                }
            }
        }

        const Group *ff = nullptr, *latch = nullptr;
        bool statetable = false;
        for (const auto &child : group->children) {
            if (child->type == "ff") ff = child.get();
            if (child->type == "latch") latch = child.get();
            if (child->type == "statetable") statetable = true;
        }
        std::string gating = strip(group->attribute("clock_gating_integrated_cell"));
        cell.function.resize(cell.pins.size());
        cell.inverted_output.assign(cell.pins.size(), false);
        std::string where = path + ": " + cell.name;

        if (black_box) {
            cell.kind = Kind::Macro;
        } else if (!gating.empty()) {
            if (gating != "latch_posedge_precontrol")
                cell.unsupported = "clock gate style " + gating + " is not modelled";
            cell.kind = Kind::ClockGate;
            for (const auto &[name, pin] : pin_groups) {
                int index = cell.pin_index[name];
                if (strip(pin->attribute("clock_gate_clock_pin")) == "true") cell.clock_pin = index;
                if (strip(pin->attribute("clock_gate_enable_pin")) == "true") cell.gate_pin = index;
                if (strip(pin->attribute("clock_gate_test_pin")) == "true") cell.test_pin = index;
                if (strip(pin->attribute("clock_gate_out_pin")) == "true") cell.gated_clock_pin = index;
            }
            if (cell.clock_pin < 0 || cell.gate_pin < 0 || cell.test_pin < 0 || cell.gated_clock_pin < 0)
                fail(where + ": clock gate pins incomplete");
        } else if (ff) {
            if (ff->args.size() < 1) fail(where + ": ff group without state names");
            std::string state = strip(ff->args[0]);
            std::string inverse = ff->args.size() > 1 ? strip(ff->args[1]) : "";
            cell.kind = Kind::Flop;
            std::map<std::string, int> inputs;
            for (size_t i = 0; i < cell.pins.size(); i++)
                if (!cell.output[i]) inputs[cell.pins[i]] = static_cast<int>(i);
            std::string clocked = strip(ff->attribute("clocked_on"));
            if (!inputs.count(clocked)) fail(where + ": clocked_on \"" + clocked + "\" is not a plain pin");
            cell.clock_pin = inputs[clocked];
            cell.next_state = parse_function(strip(ff->attribute("next_state")), inputs, where);
            if (ff->has("clear")) cell.clear = parse_function(strip(ff->attribute("clear")), inputs, where);
            if (ff->has("preset")) cell.preset = parse_function(strip(ff->attribute("preset")), inputs, where);
            if (ff->has("clear") && ff->has("preset")) cell.unsupported = "clear and preset together are not modelled";
            for (size_t i = 0; i < cell.pins.size(); i++) {
                if (!cell.output[i]) {
                    std::string type = strip(pin_groups[cell.pins[i]]->attribute("nextstate_type"));
                    if (type == "scan_in") cell.scan_in_pin = static_cast<int>(i);
                    if (type == "scan_enable") cell.scan_enable_pin = static_cast<int>(i);
                    continue;
                }
                if (functions[i] == state) cell.inverted_output[i] = false;
                else if (functions[i] == inverse && !inverse.empty()) cell.inverted_output[i] = true;
                else fail(where + ": output " + cell.pins[i] + " has function \"" + functions[i] + "\"");
            }
        } else if (latch || statetable) {
            cell.unsupported = "latches outside clock gates are not modelled";
        } else {
            bool any_output = false, any_input = false, all_constant = true;
            std::map<std::string, int> inputs;
            for (size_t i = 0; i < cell.pins.size(); i++)
                if (!cell.output[i]) inputs[cell.pins[i]] = static_cast<int>(i), any_input = true;
            for (size_t i = 0; i < cell.pins.size(); i++) {
                if (!cell.output[i]) continue;
                any_output = true;
                if (functions[i].empty()) fail(where + ": output " + cell.pins[i] + " has no function");
                cell.function[i] = parse_function(functions[i], inputs, where);
                if (functions[i] != "0" && functions[i] != "1") all_constant = false;
            }
            if (!any_output) cell.kind = Kind::Passive;
            else if (all_constant && !any_input) cell.kind = Kind::Tie;
            else cell.kind = Kind::Logic;
        }

        } catch (const std::exception &error) {
            cell.unsupported = error.what();
        }
        if (index.count(cell.name)) continue;
        index[cell.name] = static_cast<int>(cells.size());
        cells.push_back(std::move(cell));
    }
}
