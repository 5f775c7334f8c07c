#include "library.h"

#include <cctype>
#include <fstream>
#include <memory>
#include <sstream>

namespace {

struct Group {
  std::string type;
  std::vector<std::string> args;
  std::vector<std::pair<std::string, std::string>> attributes;
  std::vector<std::unique_ptr<Group>> children;

  std::string attribute(const std::string &name) const {
    for (auto &attribute : attributes)
      if (attribute.first == name) return attribute.second;
    return "";
  }
  bool has(const std::string &name) const {
    for (auto &attribute : attributes)
      if (attribute.first == name) return true;
    return false;
  }
};

struct Lexer {
  std::string text;
  size_t pos = 0;

  void skip() {
    while (pos < text.size()) {
      char c = text[pos];
      if (std::isspace((unsigned char)c)) {
        ++pos;
      } else if (c == '\\' && pos + 1 < text.size() && (text[pos + 1] == '\n' || text[pos + 1] == '\r')) {
        pos += 2;
      } else if (c == '/' && pos + 1 < text.size() && text[pos + 1] == '*') {
        size_t end = text.find("*/", pos + 2);
        pos = end == std::string::npos ? text.size() : end + 2;
      } else if (c == '/' && pos + 1 < text.size() && text[pos + 1] == '/') {
        while (pos < text.size() && text[pos] != '\n') ++pos;
      } else {
        break;
      }
    }
  }

  // a token is a punctuation character, a quoted string (returned without quotes) or a word
  bool next(std::string &token, bool &quoted) {
    skip();
    quoted = false;
    if (pos >= text.size()) return false;
    char c = text[pos];
    if (c == '(' || c == ')' || c == '{' || c == '}' || c == ':' || c == ';' || c == ',') {
      token = std::string(1, c);
      ++pos;
      return true;
    }
    if (c == '"') {
      ++pos;
      std::string value;
      while (pos < text.size() && text[pos] != '"') {
        if (text[pos] == '\\' && pos + 1 < text.size() && (text[pos + 1] == '\n' || text[pos + 1] == '\r')) {
          pos += 2;
          continue;
        }
        value += text[pos++];
      }
      ++pos;
      token = value;
      quoted = true;
      return true;
    }
    size_t start = pos;
    while (pos < text.size()) {
      char d = text[pos];
      if (std::isspace((unsigned char)d) || d == '(' || d == ')' || d == '{' || d == '}' || d == ':' || d == ';' || d == ',' || d == '"')
        break;
      ++pos;
    }
    token = text.substr(start, pos - start);
    return true;
  }
  std::string peek() {
    size_t saved = pos;
    std::string token;
    bool quoted;
    if (!next(token, quoted)) token.clear();
    pos = saved;
    return token;
  }
};

// statement: name ( args ) { ... } | name ( args ) ; | name : value ;
bool parse_body(Lexer &lexer, Group &group, std::string &error) {
  std::string token;
  bool quoted;
  while (lexer.next(token, quoted)) {
    if (token == "}") return true;
    std::string name = token;
    std::string after = lexer.peek();
    if (after == ":") {
      lexer.next(token, quoted);
      // one value; some files leave out the semicolon
      std::string value;
      if (lexer.next(token, quoted)) value = token;
      if (lexer.peek() == ";") lexer.next(token, quoted);
      group.attributes.push_back({name, value});
    } else if (after == "(") {
      lexer.next(token, quoted);
      std::vector<std::string> args;
      std::string current;
      while (lexer.next(token, quoted) && token != ")") {
        if (token == ",") {
          args.push_back(current);
          current.clear();
        } else {
          if (!current.empty()) current += " ";
          current += token;
        }
      }
      if (!current.empty() || !args.empty()) args.push_back(current);
      std::string look = lexer.peek();
      if (look == "{") {
        lexer.next(token, quoted);
        auto child = std::make_unique<Group>();
        child->type = name;
        child->args = args;
        if (!parse_body(lexer, *child, error)) return false;
        group.children.push_back(std::move(child));
      } else {
        if (look == ";") lexer.next(token, quoted);
        std::string joined;
        for (auto &arg : args) joined += (joined.empty() ? "" : ",") + arg;
        group.attributes.push_back({name, joined});
      }
    } else if (name == ";") {
      continue;
    } else {
      error = "liberty: unexpected token " + name;
      return false;
    }
  }
  return true;
}

std::string trim(const std::string &text) {
  size_t a = 0;
  size_t b = text.size();
  while (a < b && std::isspace((unsigned char)text[a])) ++a;
  while (b > a && std::isspace((unsigned char)text[b - 1])) --b;
  return text.substr(a, b - a);
}

PinDir direction_of(const std::string &text) {
  if (text == "output") return PinDir::OUTPUT;
  if (text == "inout") return PinDir::INOUT;
  return PinDir::INPUT;
}

}  // namespace

int CellType::pin_index(const std::string &name) const {
  for (size_t i = 0; i < pins.size(); ++i)
    if (pins[i].name == name) return int(i);
  return -1;
}

bool CellType::fault_on(const std::string &pin) const {
  if (!has_faults) return false;
  if (fault_pins.empty()) return true;
  for (auto &name : fault_pins)
    if (name == pin) return true;
  return false;
}

int Library::find(const std::string &name) const {
  auto it = by_name.find(name);
  return it == by_name.end() ? -1 : it->second;
}

bool Library::read(const std::string &path, std::string &error) {
  std::ifstream in(path);
  if (!in) {
    error = "cannot read " + path;
    return false;
  }
  std::stringstream buffer;
  buffer << in.rdbuf();
  Lexer lexer;
  lexer.text = buffer.str();
  Group root;
  if (!parse_body(lexer, root, error)) return false;
  const Group *library = nullptr;
  for (auto &child : root.children)
    if (child->type == "library") library = child.get();
  if (!library) {
    error = "no library group in " + path;
    return false;
  }
  for (auto &group : library->children) {
    if (group->type != "cell" || group->args.empty()) continue;
    CellType cell;
    cell.name = trim(group->args[0]);
    std::vector<const Group *> pin_groups;
    const Group *ff = nullptr;
    const Group *latch = nullptr;
    const Group *statetable = nullptr;
    for (auto &child : group->children) {
      if (child->type == "pin") {
        pin_groups.push_back(child.get());
      } else if (child->type == "bus") {
        std::string dir = child->attribute("direction");
        cell.bus_dirs[trim(child->args[0])] = direction_of(dir);
      } else if (child->type == "ff") {
        ff = child.get();
      } else if (child->type == "latch") {
        latch = child.get();
      } else if (child->type == "statetable") {
        statetable = child.get();
      }
    }
    std::string gating = group->attribute("clock_gating_integrated_cell");
    for (const Group *pin_group : pin_groups) {
      std::string name = trim(pin_group->args[0]);
      std::string dir = pin_group->attribute("direction");
      if (dir == "internal") continue;
      LibPin pin;
      pin.name = name;
      pin.dir = direction_of(dir);
      cell.pins.push_back(pin);
    }
    std::vector<std::string> names;
    for (auto &pin : cell.pins) names.push_back(pin.name);
    if (ff || latch) {
      cell.state_var = int(names.size());
      std::string state_name = trim((ff ? ff : latch)->args[0]);
      std::string state_complement = (ff ? ff : latch)->args.size() > 1 ? trim((ff ? ff : latch)->args[1]) : "";
      names.push_back(state_name);
      names.push_back(state_complement.empty() ? "-" : state_complement);
    }
    for (size_t i = 0; i < pin_groups.size(); ++i) {
      const Group *pin_group = pin_groups[i];
      std::string name = trim(pin_group->args[0]);
      int index = cell.pin_index(name);
      if (index < 0) continue;
      std::string text = pin_group->has("function") ? pin_group->attribute("function") : pin_group->attribute("state_function");
      if (text.empty()) continue;
      if (pin_group->has("clock_gate_out_pin")) continue;
      std::string parse_error;
      cell.pins[index].function = parse_expr(text, names, parse_error);
      cell.pins[index].has_function = parse_error.empty();
      if (!parse_error.empty() && cell.pins[index].dir == PinDir::OUTPUT) {
        error = cell.name + ": " + parse_error;
        return false;
      }
    }
    auto expr_of = [&](const Group *source, const char *name, Expr &out) {
      std::string text = source->attribute(name);
      if (text.empty()) return false;
      std::string parse_error;
      out = parse_expr(text, names, parse_error);
      if (!parse_error.empty()) error = cell.name + ": " + parse_error;
      return parse_error.empty();
    };
    if (!gating.empty()) {
      cell.kind = CellKind::CLOCK_GATE;
      for (const Group *pin_group : pin_groups) {
        int index = cell.pin_index(trim(pin_group->args[0]));
        if (index < 0) continue;
        if (pin_group->has("clock_gate_clock_pin")) cell.gate_clock = index;
        if (pin_group->has("clock_gate_enable_pin")) cell.gate_enable = index;
        if (pin_group->has("clock_gate_test_pin")) cell.gate_test = index;
        if (pin_group->has("clock_gate_out_pin")) cell.gate_out = index;
      }
      if (gating.find("posedge") == std::string::npos || cell.gate_clock < 0 || cell.gate_enable < 0 || cell.gate_out < 0) {
        error = cell.name + ": unsupported clock gate " + gating;
        return false;
      }
    } else if (ff) {
      cell.kind = CellKind::FLOP;
      if (!expr_of(ff, "clocked_on", cell.clocked_on) || !expr_of(ff, "next_state", cell.next_state)) return false;
      if (ff->has("clear")) cell.has_clear = expr_of(ff, "clear", cell.clear);
      if (ff->has("preset")) cell.has_preset = expr_of(ff, "preset", cell.preset);
      if (!error.empty()) return false;
    } else if (latch) {
      cell.kind = CellKind::LATCH;
      if (!expr_of(latch, "enable", cell.enable) || !expr_of(latch, "data_in", cell.data_in)) return false;
      if (latch->has("clear")) cell.has_clear = expr_of(latch, "clear", cell.clear);
      if (latch->has("preset")) cell.has_preset = expr_of(latch, "preset", cell.preset);
      if (!error.empty()) return false;
    } else if (statetable) {
      cell.kind = CellKind::BLACK_BOX;
    } else {
      bool any_output = false;
      bool all_functions = true;
      for (auto &bus : cell.bus_dirs)
        if (bus.second != PinDir::INPUT) {
          any_output = true;
          all_functions = false;
        }
      for (auto &pin : cell.pins) {
        if (pin.dir == PinDir::INPUT) continue;
        any_output = true;
        if (!pin.has_function) all_functions = false;
      }
      if (!any_output) cell.kind = CellKind::IGNORED;
      else if (!all_functions) cell.kind = CellKind::BLACK_BOX;
    }
    auto existing = by_name.find(cell.name);
    if (existing != by_name.end()) {
      cells[existing->second] = cell;
    } else {
      by_name[cell.name] = int(cells.size());
      cells.push_back(cell);
    }
  }
  return true;
}
