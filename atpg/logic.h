#pragma once

#include <cstdint>
#include <string>
#include <vector>

struct Literal {
  uint8_t input;
  bool positive;
};

using Product = std::vector<Literal>;

// A single-output function of up to 10 inputs. Ternary evaluation over all prime implicants of
// the on-set and of the off-set is exact: a cube lies in the on-set only if one prime covers it.
struct Func {
  std::string name;
  int inputs = 0;
  std::vector<uint8_t> table;
  std::vector<Product> on_primes;
  std::vector<Product> off_primes;
  // flattened covers: per product its length, then input * 2 + positive
  std::vector<uint8_t> on_code;
  std::vector<uint8_t> off_code;

  bool value(unsigned minterm) const { return table[minterm] != 0; }
  bool constant(int &level) const;
  void build_primes();
};

// boolean expressions of the cell library
struct Expr {
  enum Kind { VAR, CONST, NOT, AND, OR, XOR } kind = CONST;
  int var = -1;
  bool constant = false;
  std::vector<Expr> args;

  bool eval(const std::vector<bool> &values) const;
  void variables(std::vector<int> &out) const;
};

// parses a liberty function string; names are resolved through lookup, which returns a variable
// number or -1
Expr parse_expr(const std::string &text, const std::vector<std::string> &names, std::string &error);

// ternary value in two rails: one = known 1, zero = known 0, neither = unknown
struct Rail {
  uint64_t one;
  uint64_t zero;
};

inline uint64_t eval_cover(const std::vector<uint8_t> &code, const Rail *const *in, int w) {
  uint64_t result = 0;
  size_t i = 0;
  while (i < code.size()) {
    int length = code[i++];
    uint64_t term = ~0ULL;
    for (int k = 0; k < length; ++k, ++i) {
      const Rail &rail = in[code[i] >> 1][w];
      term &= (code[i] & 1) ? rail.one : rail.zero;
    }
    result |= term;
  }
  return result;
}

inline void eval_func(const Func &func, const Rail *const *in, int words, Rail *out) {
  for (int w = 0; w < words; ++w) {
    out[w].one = eval_cover(func.on_code, in, w);
    out[w].zero = eval_cover(func.off_code, in, w);
  }
}
