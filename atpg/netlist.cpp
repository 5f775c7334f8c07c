#include "netlist.h"

#include <cctype>
#include <fstream>
#include <map>
#include <sstream>

namespace {

struct Token {
  std::string text;
  bool word = false;
};

bool tokenize(const std::string &text, std::vector<Token> &tokens, std::string &error) {
  size_t pos = 0;
  size_t size = text.size();
  while (pos < size) {
    char c = text[pos];
    if (std::isspace((unsigned char)c)) {
      ++pos;
    } else if (c == '/' && pos + 1 < size && text[pos + 1] == '/') {
      while (pos < size && text[pos] != '\n') ++pos;
    } else if (c == '/' && pos + 1 < size && text[pos + 1] == '*') {
      size_t end = text.find("*/", pos + 2);
      pos = end == std::string::npos ? size : end + 2;
    } else if (c == '(' && pos + 1 < size && text[pos + 1] == '*') {
      size_t end = text.find("*)", pos + 2);
      pos = end == std::string::npos ? size : end + 2;
    } else if (c == '\\') {
      size_t start = ++pos;
      while (pos < size && !std::isspace((unsigned char)text[pos])) ++pos;
      tokens.push_back({text.substr(start, pos - start), true});
    } else if (std::isalpha((unsigned char)c) || c == '_' || c == '$') {
      size_t start = pos;
      while (pos < size && (std::isalnum((unsigned char)text[pos]) || text[pos] == '_' || text[pos] == '$')) ++pos;
      tokens.push_back({text.substr(start, pos - start), true});
    } else if (std::isdigit((unsigned char)c) || c == '\'') {
      size_t start = pos;
      while (pos < size && (std::isalnum((unsigned char)text[pos]) || text[pos] == '\'' || text[pos] == '_')) ++pos;
      tokens.push_back({text.substr(start, pos - start), false});
    } else if (std::string("()[]{}.,;:=#").find(c) != std::string::npos) {
      tokens.push_back({std::string(1, c), false});
      ++pos;
    } else {
      error = std::string("netlist: unexpected character '") + c + "'";
      return false;
    }
  }
  return true;
}

// value of a sized or plain constant such as 1'b0, 4'hA or 3
bool constant_bits(const std::string &text, std::vector<int> &bits) {
  size_t quote = text.find('\'');
  if (quote == std::string::npos) {
    unsigned long value = std::stoul(text);
    bits.clear();
    for (int i = 31; i >= 0; --i) bits.push_back(int(value >> i & 1));
    return true;
  }
  int width = quote == 0 ? 32 : std::stoi(text.substr(0, quote));
  char base = char(std::tolower((unsigned char)text[quote + 1]));
  std::string digits = text.substr(quote + 2);
  int shift = base == 'b' ? 1 : base == 'o' ? 3 : base == 'h' ? 4 : 0;
  std::vector<int> raw;
  if (shift == 0) {
    unsigned long value = std::stoul(digits);
    for (int i = 63; i >= 0; --i) raw.push_back(int(value >> i & 1));
  } else {
    for (char d : digits) {
      if (d == '_') continue;
      int value = std::isdigit((unsigned char)d) ? d - '0' : std::tolower((unsigned char)d) - 'a' + 10;
      for (int i = shift - 1; i >= 0; --i) raw.push_back(value >> i & 1);
    }
  }
  bits.assign(width, 0);
  for (int i = 0; i < width && i < int(raw.size()); ++i) bits[width - 1 - i] = raw[raw.size() - 1 - i];
  return true;
}

struct Parser {
  std::vector<Token> &tokens;
  Netlist &netlist;
  std::string &error;
  size_t pos = 0;
  std::map<std::string, std::pair<int, int>> ranges;

  bool at(const char *text) const { return pos < tokens.size() && tokens[pos].text == text; }
  bool expect(const char *text) {
    if (at(text)) {
      ++pos;
      return true;
    }
    error = std::string("netlist: expected ") + text + " near " + (pos < tokens.size() ? tokens[pos].text : "end");
    return false;
  }
  bool range(int &msb, int &lsb) {
    if (!expect("[")) return false;
    msb = std::stoi(tokens[pos++].text);
    if (!expect(":")) return false;
    lsb = std::stoi(tokens[pos++].text);
    return expect("]");
  }
  std::vector<std::string> bits_of(const std::string &name) {
    std::vector<std::string> out;
    auto it = ranges.find(name);
    if (it == ranges.end()) {
      out.push_back(name);
      return out;
    }
    int msb = it->second.first;
    int lsb = it->second.second;
    int step = msb >= lsb ? -1 : 1;
    for (int i = msb;; i += step) {
      out.push_back(name + "[" + std::to_string(i) + "]");
      if (i == lsb) break;
    }
    return out;
  }
  // an expression as a list of nets, most significant first
  bool expression(std::vector<int> &nets) {
    if (at("{")) {
      ++pos;
      while (true) {
        if (!expression(nets)) return false;
        if (at(",")) {
          ++pos;
          continue;
        }
        return expect("}");
      }
    }
    if (pos >= tokens.size()) return false;
    Token token = tokens[pos++];
    if (!token.word) {
      std::vector<int> bits;
      constant_bits(token.text, bits);
      for (int bit : bits) nets.push_back(netlist.net(bit ? "1'b1" : "1'b0"));
      return true;
    }
    if (at("[")) {
      ++pos;
      int msb = std::stoi(tokens[pos++].text);
      int lsb = msb;
      if (at(":")) {
        ++pos;
        lsb = std::stoi(tokens[pos++].text);
      }
      if (!expect("]")) return false;
      int step = msb >= lsb ? -1 : 1;
      for (int i = msb;; i += step) {
        nets.push_back(netlist.net(token.text + "[" + std::to_string(i) + "]"));
        if (i == lsb) break;
      }
      return true;
    }
    for (auto &bit : bits_of(token.text)) nets.push_back(netlist.net(bit));
    return true;
  }
  bool declaration(const std::string &kind) {
    int msb = 0;
    int lsb = 0;
    bool vector = false;
    while (at("wire") || at("reg") || at("logic") || at("signed")) ++pos;
    if (at("[")) {
      if (!range(msb, lsb)) return false;
      vector = true;
    }
    while (true) {
      std::string name = tokens[pos++].text;
      if (vector) ranges[name] = {msb, lsb};
      if (kind == "input" || kind == "output" || kind == "inout") {
        for (auto &bit : bits_of(name)) {
          Port port;
          port.name = bit;
          port.output = kind == "output";
          port.net = netlist.net(bit);
          bool replaced = false;
          for (auto &existing : netlist.ports)
            if (existing.name == bit) {
              existing = port;
              replaced = true;
            }
          if (!replaced) netlist.ports.push_back(port);
        }
      } else {
        for (auto &bit : bits_of(name)) netlist.net(bit);
      }
      if (at(",")) {
        ++pos;
        if (at("input") || at("output") || at("inout")) return true;
        continue;
      }
      if (at(")")) return true;
      return expect(";");
    }
  }
  bool module(const std::string &top, bool &taken) {
    if (!expect("module")) return false;
    std::string name = tokens[pos++].text;
    taken = top.empty() || name == top;
    if (!taken) {
      while (pos < tokens.size() && tokens[pos].text != "endmodule") ++pos;
      ++pos;
      return true;
    }
    netlist.module = name;
    if (at("#")) {
      ++pos;
      int level = 0;
      do {
        if (at("(")) ++level;
        if (at(")")) --level;
        ++pos;
      } while (level > 0 && pos < tokens.size());
    }
    if (at("(")) {
      ++pos;
      while (!at(")")) {
        if (at("input") || at("output") || at("inout")) {
          std::string kind = tokens[pos++].text;
          if (!declaration(kind)) return false;
          continue;
        }
        ++pos;
        if (at(",")) ++pos;
      }
      ++pos;
    }
    if (!expect(";")) return false;
    while (pos < tokens.size() && !at("endmodule")) {
      std::string word = tokens[pos].text;
      if (word == "input" || word == "output" || word == "inout" || word == "wire" || word == "reg" || word == "logic" ||
          word == "supply0" || word == "supply1" || word == "tri") {
        ++pos;
        if (!declaration(word)) return false;
        continue;
      }
      if (word == "assign") {
        ++pos;
        std::vector<int> left;
        std::vector<int> right;
        if (!expression(left) || !expect("=") || !expression(right) || !expect(";")) return false;
        if (left.size() != right.size()) {
          error = "netlist: assign of unequal widths";
          return false;
        }
        for (size_t i = 0; i < left.size(); ++i) netlist.aliases.push_back({left[i], right[i]});
        continue;
      }
      Instance instance;
      instance.type = tokens[pos++].text;
      if (at("#")) {
        ++pos;
        int level = 0;
        do {
          if (at("(")) ++level;
          if (at(")")) --level;
          ++pos;
        } while (level > 0 && pos < tokens.size());
      }
      instance.name = tokens[pos++].text;
      if (!expect("(")) return false;
      while (!at(")")) {
        if (!expect(".")) return false;
        std::string pin = tokens[pos++].text;
        if (!expect("(")) return false;
        std::vector<int> nets;
        if (!at(")") && !expression(nets)) return false;
        if (!expect(")")) return false;
        if (nets.size() == 1) {
          instance.connections.push_back({pin, nets[0]});
        } else {
          for (size_t k = 0; k < nets.size(); ++k)
            instance.connections.push_back({pin + "[" + std::to_string(nets.size() - 1 - k) + "]", nets[k]});
        }
        if (at(",")) ++pos;
      }
      ++pos;
      if (!expect(";")) return false;
      netlist.instances.push_back(instance);
    }
    ++pos;
    return true;
  }
};

}  // namespace

int Netlist::net(const std::string &name) {
  auto it = net_index.find(name);
  if (it != net_index.end()) return it->second;
  int index = int(net_names.size());
  net_names.push_back(name);
  net_index[name] = index;
  return index;
}

int Netlist::find_net(const std::string &name) const {
  auto it = net_index.find(name);
  return it == net_index.end() ? -1 : it->second;
}

bool Netlist::read(const std::string &path, const std::string &top, std::string &error) {
  std::ifstream in(path);
  if (!in) {
    error = "cannot read " + path;
    return false;
  }
  std::stringstream buffer;
  buffer << in.rdbuf();
  std::vector<Token> tokens;
  if (!tokenize(buffer.str(), tokens, error)) return false;
  Parser parser{tokens, *this, error};
  bool found = false;
  while (parser.pos < tokens.size()) {
    if (!parser.at("module")) {
      error = "netlist: expected module near " + tokens[parser.pos].text;
      return false;
    }
    bool taken = false;
    if (!parser.module(found ? std::string("\x01") : top, taken)) return false;
    if (taken) found = true;
  }
  if (!found) {
    error = "netlist: module " + top + " not found";
    return false;
  }
  return true;
}
