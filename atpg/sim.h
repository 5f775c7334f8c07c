#pragma once

#include <cstdint>
#include <vector>

#include "model.h"

constexpr int MAX_WORDS = 4;
constexpr int LANES = 64 * MAX_WORDS;

struct Values {
  int words = MAX_WORDS;
  std::vector<Rail> rails;

  void resize(int nodes, int word_count) {
    words = word_count;
    rails.assign(size_t(nodes) * words, Rail{0, 0});
  }
  Rail *at(int node) { return &rails[size_t(node) * words]; }
  const Rail *at(int node) const { return &rails[size_t(node) * words]; }
};

inline int lane_value(const Rail *rail, int lane) {
  uint64_t bit = 1ULL << (lane & 63);
  const Rail &word = rail[lane >> 6];
  if (word.one & bit) return 1;
  if (word.zero & bit) return 0;
  return 2;
}

inline void set_lane(Rail *rail, int lane, int value) {
  uint64_t bit = 1ULL << (lane & 63);
  Rail &word = rail[lane >> 6];
  word.one &= ~bit;
  word.zero &= ~bit;
  if (value == 1) word.one |= bit;
  else if (value == 0) word.zero |= bit;
}

inline void set_all(Rail *rail, int words, int value) {
  for (int w = 0; w < words; ++w) {
    rail[w].one = value == 1 ? ~0ULL : 0;
    rail[w].zero = value == 0 ? ~0ULL : 0;
  }
}

// constants and unknown sources, then every gate in order; inputs and states are set by the caller
void evaluate(const Dag &dag, Values &values);
void evaluate_nodes(const Dag &dag, Values &values, const std::vector<int> &nodes);

// a stuck-at fault on one fault pin, as forced stems and forced gate inputs
struct FaultSite {
  int pin;
  int stuck;
};

class FaultSimulator {
 public:
  FaultSimulator(const Dag &dag, int words);
  // lanes in which the fault shows at an observation node; false if in none
  bool run(const Values &good, const FaultSite &fault, uint64_t *detected, const std::vector<char> *observe = nullptr);
  // lanes in which the fault changes the given node
  // when set, run() lists the nodes that the fault changes, and the unknown nodes that it reaches
  // without changing their ternary value
  std::vector<int> *changed = nullptr;
  std::vector<int> *frontier = nullptr;
  const Rail *faulty_value(int node) const { return has_[node] ? &faulty_[size_t(node) * words_] : nullptr; }

 private:
  const Dag &dag_;
  int words_;
  std::vector<Rail> faulty_;
  std::vector<char> has_;
  std::vector<char> queued_;
  std::vector<char> forced_;
  std::vector<uint8_t> override_mask_;
  std::vector<int> touched_;
  std::vector<int> override_nodes_;
  std::vector<std::vector<int>> buckets_;
  Rail stuck_rail_[2][MAX_WORDS];

  void schedule(int node);
};
