#include "logic.h"

#include <cctype>

bool Func::constant(int &level) const {
  bool all_one = true;
  bool all_zero = true;
  for (uint8_t bit : table) {
    if (bit) all_zero = false;
    else all_one = false;
  }
  if (all_one) level = 1;
  if (all_zero) level = 0;
  return all_one || all_zero;
}

static void primes_of(const std::vector<uint8_t> &table, int inputs, bool polarity, std::vector<Product> &out) {
  // cubes as (care mask, value); a cube is an implicant if every minterm in it has the polarity
  unsigned full = 1u << inputs;
  std::vector<std::pair<unsigned, unsigned>> implicants;
  unsigned cubes = 1;
  for (int i = 0; i < inputs; ++i) cubes *= 3;
  for (unsigned code = 0; code < cubes; ++code) {
    unsigned mask = 0;
    unsigned value = 0;
    unsigned rest = code;
    for (int i = 0; i < inputs; ++i) {
      unsigned digit = rest % 3;
      rest /= 3;
      if (digit < 2) {
        mask |= 1u << i;
        if (digit) value |= 1u << i;
      }
    }
    bool implicant = true;
    for (unsigned minterm = 0; minterm < full && implicant; ++minterm) {
      if ((minterm & mask) != value) continue;
      if ((table[minterm] != 0) != polarity) implicant = false;
    }
    if (implicant) implicants.push_back({mask, value});
  }
  // prime: no literal can be dropped
  auto is_implicant = [&](unsigned mask, unsigned value) {
    for (auto &cube : implicants)
      if (cube.first == mask && cube.second == value) return true;
    return false;
  };
  for (auto &cube : implicants) {
    bool prime = true;
    for (int i = 0; i < inputs && prime; ++i) {
      if (!(cube.first >> i & 1)) continue;
      unsigned mask = cube.first & ~(1u << i);
      if (is_implicant(mask, cube.second & mask)) prime = false;
    }
    if (!prime) continue;
    Product product;
    for (int i = 0; i < inputs; ++i)
      if (cube.first >> i & 1) product.push_back({uint8_t(i), bool(cube.second >> i & 1)});
    out.push_back(product);
  }
}

static void flatten(const std::vector<Product> &cover, std::vector<uint8_t> &code) {
  code.clear();
  for (const Product &product : cover) {
    code.push_back(uint8_t(product.size()));
    for (const Literal &literal : product) code.push_back(uint8_t(literal.input * 2 + (literal.positive ? 1 : 0)));
  }
}

void Func::build_primes() {
  on_primes.clear();
  off_primes.clear();
  primes_of(table, inputs, true, on_primes);
  primes_of(table, inputs, false, off_primes);
  flatten(on_primes, on_code);
  flatten(off_primes, off_code);
}

bool Expr::eval(const std::vector<bool> &values) const {
  switch (kind) {
  case VAR: return values[var];
  case CONST: return constant;
  case NOT: return !args[0].eval(values);
  case AND:
    for (const Expr &arg : args)
      if (!arg.eval(values)) return false;
    return true;
  case OR:
    for (const Expr &arg : args)
      if (arg.eval(values)) return true;
    return false;
  case XOR: {
    bool result = false;
    for (const Expr &arg : args) result ^= arg.eval(values);
    return result;
  }
  }
  return false;
}

void Expr::variables(std::vector<int> &out) const {
  if (kind == VAR) {
    for (int v : out)
      if (v == var) return;
    out.push_back(var);
  }
  for (const Expr &arg : args) arg.variables(out);
}

namespace {

// precedence of liberty: ' and ! bind first, then ^, then * & and juxtaposition, then + |
struct ExprParser {
  const std::string &text;
  const std::vector<std::string> &names;
  std::string &error;
  size_t pos = 0;

  void skip() {
    while (pos < text.size() && (text[pos] == ' ' || text[pos] == '\t' || text[pos] == '"')) ++pos;
  }
  bool at_end() {
    skip();
    return pos >= text.size();
  }
  Expr parse_or() {
    Expr left = parse_and();
    skip();
    if (pos < text.size() && (text[pos] == '+' || text[pos] == '|')) {
      Expr node;
      node.kind = Expr::OR;
      node.args.push_back(left);
      while (!at_end() && (text[pos] == '+' || text[pos] == '|')) {
        ++pos;
        node.args.push_back(parse_and());
      }
      return node;
    }
    return left;
  }
  bool starts_factor() {
    skip();
    if (pos >= text.size()) return false;
    char c = text[pos];
    return c == '(' || c == '!' || std::isalnum((unsigned char)c) || c == '_';
  }
  Expr parse_and() {
    Expr left = parse_xor();
    Expr node;
    node.kind = Expr::AND;
    node.args.push_back(left);
    while (true) {
      skip();
      if (pos < text.size() && (text[pos] == '*' || text[pos] == '&')) {
        ++pos;
        node.args.push_back(parse_xor());
      } else if (starts_factor()) {
        node.args.push_back(parse_xor());
      } else {
        break;
      }
    }
    if (node.args.size() == 1) return left;
    return node;
  }
  Expr parse_xor() {
    Expr left = parse_unary();
    skip();
    if (pos < text.size() && text[pos] == '^') {
      Expr node;
      node.kind = Expr::XOR;
      node.args.push_back(left);
      while (!at_end() && text[pos] == '^') {
        ++pos;
        node.args.push_back(parse_unary());
      }
      return node;
    }
    return left;
  }
  Expr parse_unary() {
    skip();
    Expr result;
    if (pos < text.size() && text[pos] == '!') {
      ++pos;
      Expr inner = parse_unary();
      result.kind = Expr::NOT;
      result.args.push_back(inner);
    } else if (pos < text.size() && text[pos] == '(') {
      ++pos;
      result = parse_or();
      skip();
      if (pos < text.size() && text[pos] == ')') ++pos;
      else error = "missing ) in " + text;
    } else {
      size_t start = pos;
      while (pos < text.size() && (std::isalnum((unsigned char)text[pos]) || text[pos] == '_' || text[pos] == '[' || text[pos] == ']'))
        ++pos;
      std::string word = text.substr(start, pos - start);
      if (word.empty()) {
        error = "unexpected character in " + text;
        pos = text.size();
        return result;
      }
      if (word == "0" || word == "1") {
        result.kind = Expr::CONST;
        result.constant = word == "1";
      } else {
        result.kind = Expr::VAR;
        result.var = -1;
        for (size_t i = 0; i < names.size(); ++i)
          if (names[i] == word) result.var = int(i);
        if (result.var < 0) error = "unknown name " + word + " in " + text;
      }
    }
    skip();
    while (pos < text.size() && text[pos] == '\'') {
      ++pos;
      Expr inner = result;
      result = Expr();
      result.kind = Expr::NOT;
      result.args.push_back(inner);
      skip();
    }
    return result;
  }
};

}  // namespace

Expr parse_expr(const std::string &text, const std::vector<std::string> &names, std::string &error) {
  ExprParser parser{text, names, error};
  Expr result = parser.parse_or();
  if (!parser.at_end() && error.empty()) error = "trailing text in " + text;
  return result;
}
