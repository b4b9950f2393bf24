// ============================================================================
// netlist.cpp
// Flat structural Verilog reader
// ============================================================================

#include "atpg.h"

#include <cctype>
#include <fstream>
#include <numeric>
#include <sstream>

namespace {

struct Token {
    enum Kind { Word, Escaped, Number, Punct, End } kind;
    std::string text;
    int line;
};

struct Lexer {
    std::string text;
    std::string path;
    size_t at = 0;
    int line = 1;

    [[noreturn]] void error(int where, const std::string &what) {
        fail(path + ":" + std::to_string(where) + ": " + what);
    }

    Token next() {
        for (;;) {
            while (at < text.size() && isspace(static_cast<unsigned char>(text[at]))) {
                if (text[at] == '\n') line++;
                at++;
            }
            if (text.compare(at, 2, "//") == 0) {
                while (at < text.size() && text[at] != '\n') at++;
            } else if (text.compare(at, 2, "/*") == 0 || text.compare(at, 2, "(*") == 0) {
                std::string close = text[at] == '/' ? "*/" : "*)";
                size_t end = text.find(close, at + 2);
                if (end == std::string::npos) error(line, "comment not closed");
                for (size_t i = at; i < end; i++)
                    if (text[i] == '\n') line++;
                at = end + 2;
            } else {
                break;
            }
        }
        if (at >= text.size()) return {Token::End, "", line};
        char c = text[at];
        size_t start = at;
        if (c == '\\') {
            while (at < text.size() && !isspace(static_cast<unsigned char>(text[at]))) at++;
            // The spelling keeps the space that ends an escaped name.
            return {Token::Escaped, text.substr(start, at - start) + " ", line};
        }
        if (isalpha(static_cast<unsigned char>(c)) || c == '_') {
            while (at < text.size() && (isalnum(static_cast<unsigned char>(text[at])) || text[at] == '_' || text[at] == '$'))
                at++;
            return {Token::Word, text.substr(start, at - start), line};
        }
        if (isdigit(static_cast<unsigned char>(c)) || c == '\'') {
            while (at < text.size() && (isalnum(static_cast<unsigned char>(text[at])) || text[at] == '\'' || text[at] == '_'))
                at++;
            return {Token::Number, text.substr(start, at - start), line};
        }
        at++;
        return {Token::Punct, std::string(1, c), line};
    }
};

struct Parser {
    Lexer lexer;
    Token current;
    Netlist &netlist;
    const Library &library;
    std::map<std::string, int> net_index;
    std::map<std::string, std::pair<int, int>> ranges;
    std::vector<int> parent;
    std::vector<bool> is_port;

    Parser(Netlist &n, const Library &l) : netlist(n), library(l) {}

    [[noreturn]] void error(const std::string &what) {
        lexer.error(current.line, what + " (at '" + current.text + "')");
    }
    void advance() { current = lexer.next(); }
    bool at_punct(char c) const { return current.kind == Token::Punct && current.text[0] == c; }
    void expect(char c) {
        if (!at_punct(c)) error(std::string("expected '") + c + "'");
        advance();
    }
    std::string name() {
        if (current.kind != Token::Word && current.kind != Token::Escaped) error("name expected");
        std::string value = current.text;
        advance();
        return value;
    }
    int number() {
        if (current.kind != Token::Number) error("number expected");
        int value = std::stoi(current.text);
        advance();
        return value;
    }

    int net(const std::string &spelled) {
        auto found = net_index.find(spelled);
        if (found != net_index.end()) return found->second;
        int id = static_cast<int>(netlist.net_names.size());
        netlist.net_names.push_back(spelled);
        parent.push_back(id);
        is_port.push_back(false);
        net_index[spelled] = id;
        return id;
    }

    int find(int id) {
        while (parent[id] != id) id = parent[id] = parent[parent[id]];
        return id;
    }

    void unite(int a, int b) {
        a = find(a);
        b = find(b);
        if (a == b) return;
        bool a_constant = a == netlist.zero || a == netlist.one;
        bool b_constant = b == netlist.zero || b == netlist.one;
        if (a_constant && b_constant) error("constants joined");
        // Constants stay heads, then internal nets ahead of ports.
        if (b_constant || (!a_constant && is_port[a] && !is_port[b])) std::swap(a, b);
        parent[b] = a;
    }

    static std::string bit_name(const std::string &base, int bit) {
        return base + "[" + std::to_string(bit) + "]";
    }

    std::vector<int> range_bits(const std::string &base, int msb, int lsb) {
        std::vector<int> bits;
        int step = msb >= lsb ? -1 : 1;
        for (int bit = msb;; bit += step) {
            bits.push_back(net(bit_name(base, bit)));
            if (bit == lsb) break;
        }
        return bits;
    }

    std::vector<int> constant(const std::string &text) {
        size_t quote = text.find('\'');
        if (quote == std::string::npos || quote + 2 > text.size()) error("constant " + text + " not sized");
        int width = quote == 0 ? 1 : std::stoi(text.substr(0, quote));
        char base = static_cast<char>(tolower(text[quote + 1]));
        std::string digits = text.substr(quote + 2);
        std::vector<int> bits;
        unsigned long long value = 0;
        if (base == 'b') value = std::stoull(digits, nullptr, 2);
        else if (base == 'h') value = std::stoull(digits, nullptr, 16);
        else if (base == 'd') value = std::stoull(digits, nullptr, 10);
        else error("constant base of " + text);
        if (digits.find_first_of("xXzZ?") != std::string::npos) error("unknown bits in " + text);
        if (width > 64) error("constant " + text + " too wide");
        for (int bit = width - 1; bit >= 0; bit--) bits.push_back((value >> bit) & 1 ? netlist.one : netlist.zero);
        return bits;
    }

    // Bits of a connection or assign operand, most significant first.
    std::vector<int> operand() {
        std::vector<int> bits;
        if (at_punct('{')) {
            advance();
            for (;;) {
                std::vector<int> part = operand();
                bits.insert(bits.end(), part.begin(), part.end());
                if (at_punct(',')) {
                    advance();
                    continue;
                }
                expect('}');
                break;
            }
            return bits;
        }
        if (current.kind == Token::Number) {
            bits = constant(current.text);
            advance();
            return bits;
        }
        std::string base = name();
        if (at_punct('[')) {
            advance();
            int msb = number();
            int lsb = msb;
            if (at_punct(':')) {
                advance();
                lsb = number();
            }
            expect(']');
            return range_bits(base, msb, lsb);
        }
        auto range = ranges.find(base);
        if (range != ranges.end()) return range_bits(base, range->second.first, range->second.second);
        return {net(base)};
    }

    void declaration(const std::string &keyword) {
        bool has_range = false;
        int msb = 0, lsb = 0;
        if (at_punct('[')) {
            advance();
            msb = number();
            expect(':');
            lsb = number();
            expect(']');
            has_range = true;
        }
        for (;;) {
            std::string base = name();
            std::vector<int> bits;
            if (has_range) {
                ranges[base] = {msb, lsb};
                bits = range_bits(base, msb, lsb);
            } else {
                bits = {net(base)};
            }
            if (keyword != "wire") {
                if (keyword == "inout") error("inout port " + base + " is not modelled");
                int bit = has_range ? msb : 0;
                int step = msb >= lsb ? -1 : 1;
                for (int id : bits) {
                    is_port[id] = true;
                    netlist.ports.push_back({has_range ? bit_name(base, bit) : base, id, keyword == "output"});
                    bit += step;
                }
            }
            if (at_punct(',')) {
                advance();
                continue;
            }
            expect(';');
            break;
        }
    }

    void instance(const std::string &type_name) {
        auto type = library.index.find(type_name);
        if (type == library.index.end()) error("cell " + type_name + " is in no library");
        const CellType &cell = library.cells[type->second];
        if (!cell.unsupported.empty()) error("cell " + type_name + ": " + cell.unsupported);
        Instance inst;
        inst.type = type->second;
        inst.name = name();
        inst.nets.assign(cell.pins.size(), -1);
        expect('(');
        while (!at_punct(')')) {
            expect('.');
            std::string pin = name();
            expect('(');
            std::vector<int> bits;
            if (!at_punct(')')) bits = operand();
            expect(')');
            auto bus = cell.buses.find(pin);
            if (bus != cell.buses.end()) {
                int msb = bus->second.first, lsb = bus->second.second;
                size_t width = static_cast<size_t>(std::abs(msb - lsb) + 1);
                if (!bits.empty() && bits.size() != width)
                    error(inst.name + "." + pin + " connects " + std::to_string(bits.size()) + " bits to " +
                          std::to_string(width));
                int step = msb >= lsb ? -1 : 1;
                for (size_t i = 0; i < bits.size(); i++)
                    inst.nets[cell.pin_index.at(bit_name(pin, msb + step * static_cast<int>(i)))] = bits[i];
            } else {
                auto found = cell.pin_index.find(pin);
                if (found == cell.pin_index.end()) error(type_name + " has no pin " + pin);
                if (bits.size() > 1) error(inst.name + "." + pin + " connects several bits");
                if (!bits.empty()) inst.nets[found->second] = bits[0];
            }
            if (at_punct(',')) advance();
        }
        expect(')');
        expect(';');
        netlist.instances.push_back(std::move(inst));
    }

    void run() {
        netlist.zero = net("1'b0");
        netlist.one = net("1'b1");
        advance();
        if (current.kind != Token::Word || current.text != "module") error("module expected");
        advance();
        netlist.top = name();
        if (at_punct('(')) {
            advance();
            while (!at_punct(')')) advance();
            advance();
        }
        expect(';');
        for (;;) {
            if (current.kind == Token::End) error("end of file before endmodule");
            if (current.kind != Token::Word && current.kind != Token::Escaped) error("statement expected");
            std::string word = current.text;
            if (word == "endmodule") {
                advance();
                break;
            }
            advance();
            if (word == "input" || word == "output" || word == "inout" || word == "wire") {
                declaration(word);
            } else if (word == "assign") {
                std::vector<int> left = operand();
                expect('=');
                std::vector<int> right = operand();
                expect(';');
                if (left.size() != right.size()) error("assign of unequal widths");
                for (size_t i = 0; i < left.size(); i++) unite(left[i], right[i]);
            } else {
                instance(word);
            }
        }
        if (current.kind != Token::End) error("text after endmodule (one flat module expected)");

        for (auto &inst : netlist.instances)
            for (int &id : inst.nets)
                if (id >= 0) id = find(id);
        for (auto &port : netlist.ports) port.net = find(port.net);
    }
};

}  // namespace

void Netlist::read(const std::string &path, const Library &library) {
    std::ifstream file(path);
    if (!file) fail("cannot open " + path);
    std::stringstream content;
    content << file.rdbuf();
    Parser parser(*this, library);
    parser.lexer.text = content.str();
    parser.lexer.path = path;
    parser.run();
}
