#include "sim.h"

#include <cstring>

namespace {

inline void evaluate_node(const Dag &dag, Values &values, int n) {
  const Node &node = dag.nodes[n];
  int words = values.words;
  Rail *out = values.at(n);
  switch (node.kind) {
  case NodeKind::CONST0: set_all(out, words, 0); return;
  case NodeKind::CONST1: set_all(out, words, 1); return;
  case NodeKind::XSOURCE: set_all(out, words, 2); return;
  case NodeKind::INPUT:
  case NodeKind::STATE: return;
  case NodeKind::GATE: break;
  }
  const Rail *in[8];
  const int *sources = dag.fanin_of(n);
  for (int k = 0; k < node.fanin_count; ++k) in[k] = values.at(sources[k]);
  eval_func(dag.funcs[node.func], in, words, out);
}

}  // namespace

void evaluate(const Dag &dag, Values &values) {
  int count = int(dag.nodes.size());
  for (int n = 0; n < count; ++n) evaluate_node(dag, values, n);
}

void evaluate_nodes(const Dag &dag, Values &values, const std::vector<int> &nodes) {
  for (int n : nodes) evaluate_node(dag, values, n);
}

FaultSimulator::FaultSimulator(const Dag &dag, int words) : dag_(dag), words_(words) {
  size_t count = dag.nodes.size();
  faulty_.assign(count * words, Rail{0, 0});
  has_.assign(count, 0);
  queued_.assign(count, 0);
  forced_.assign(count, 0);
  override_mask_.assign(count, 0);
  buckets_.resize(dag.max_level + 1);
  for (int w = 0; w < MAX_WORDS; ++w) {
    stuck_rail_[0][w] = Rail{0, ~0ULL};
    stuck_rail_[1][w] = Rail{~0ULL, 0};
  }
}

void FaultSimulator::schedule(int node) {
  for (int k = dag_.fanout_begin[node]; k < dag_.fanout_begin[node + 1]; ++k) {
    int user = dag_.fanout[k];
    if (queued_[user] || forced_[user]) continue;
    queued_[user] = 1;
    buckets_[dag_.nodes[user].level].push_back(user);
  }
}

bool FaultSimulator::run(const Values &good, const FaultSite &fault, uint64_t *detected, const std::vector<char> *observe) {
  for (int w = 0; w < words_; ++w) detected[w] = 0;
  int stuck = fault.stuck;
  auto note = [&](int n, const Rail *value) {
    const Rail *g = good.at(n);
    bool differs = false;
    for (int w = 0; w < words_; ++w)
      if (value[w].one != g[w].one || value[w].zero != g[w].zero) differs = true;
    if (!differs) {
      has_[n] = 0;
      if (frontier && !(g[0].one & 1) && !(g[0].zero & 1)) frontier->push_back(n);
      return;
    }
    Rail *f = &faulty_[size_t(n) * words_];
    for (int w = 0; w < words_; ++w) f[w] = value[w];
    if (!has_[n]) {
      has_[n] = 1;
      touched_.push_back(n);
    }
    schedule(n);
  };

  for (int k = dag_.stem_begin[fault.pin]; k < dag_.stem_begin[fault.pin + 1]; ++k) {
    int n = dag_.stems[k];
    forced_[n] = 1;
    touched_.push_back(n);
  }
  for (int k = dag_.branch_begin[fault.pin]; k < dag_.branch_begin[fault.pin + 1]; ++k) {
    const Branch &branch = dag_.branches[k];
    if (!override_mask_[branch.node]) override_nodes_.push_back(branch.node);
    override_mask_[branch.node] |= uint8_t(1u << branch.input);
  }
  for (int k = dag_.stem_begin[fault.pin]; k < dag_.stem_begin[fault.pin + 1]; ++k) {
    int n = dag_.stems[k];
    note(n, stuck_rail_[stuck]);
    if (!has_[n]) touched_.push_back(n);
  }
  for (int n : override_nodes_) {
    if (forced_[n] || queued_[n]) continue;
    queued_[n] = 1;
    buckets_[dag_.nodes[n].level].push_back(n);
  }
  for (int level = 0; level <= dag_.max_level; ++level) {
    auto &bucket = buckets_[level];
    for (size_t i = 0; i < bucket.size(); ++i) {
      int n = bucket[i];
      queued_[n] = 0;
      const Node &node = dag_.nodes[n];
      if (node.kind != NodeKind::GATE) continue;
      const Rail *in[8];
      const int *sources = dag_.fanin_of(n);
      uint8_t mask = override_mask_[n];
      for (int k = 0; k < node.fanin_count; ++k) {
        int s = sources[k];
        if (mask >> k & 1) in[k] = stuck_rail_[stuck];
        else in[k] = has_[s] ? &faulty_[size_t(s) * words_] : good.at(s);
      }
      Rail out[MAX_WORDS];
      eval_func(dag_.funcs[node.func], in, words_, out);
      note(n, out);
    }
    bucket.clear();
  }

  if (changed)
    for (int n : touched_)
      if (has_[n]) changed->push_back(n);
  bool any = false;
  for (int n : touched_) {
    if (has_[n] && dag_.node_observation[n] >= 0 && (!observe || (*observe)[n])) {
      const Rail *g = good.at(n);
      const Rail *f = &faulty_[size_t(n) * words_];
      for (int w = 0; w < words_; ++w) {
        uint64_t diff = (g[w].one & f[w].zero) | (g[w].zero & f[w].one);
        detected[w] |= diff;
        if (diff) any = true;
      }
    }
  }
  for (int n : touched_) {
    has_[n] = 0;
    forced_[n] = 0;
  }
  touched_.clear();
  for (int n : override_nodes_) override_mask_[n] = 0;
  override_nodes_.clear();
  return any;
}
