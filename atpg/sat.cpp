#include <algorithm>
#include <cadical.hpp>
#include <iomanip>
#include <memory>
#include <sstream>

#include "engine.h"

namespace {

enum class SatResult { TEST, UNTESTABLE, ABORTED };

// CNF of one fault on one model. Nodes that an unknown can reach carry two rails (known one,
// known zero), the others one variable, so the encoding is exact for the ternary simulation.
class FaultCnf {
 public:
  FaultCnf(const Dag &dag, const std::vector<char> &reach_x, const std::vector<int> &fixed_input)
      : dag_(dag), reach_x_(reach_x), fixed_input_(fixed_input) {
    size_t count = dag.nodes.size();
    in_cone_.assign(count, 0);
    in_support_.assign(count, 0);
    good_one_.assign(count, 0);
    good_zero_.assign(count, 0);
    bad_one_.assign(count, 0);
    bad_zero_.assign(count, 0);
    slot_mask_.assign(count, 0);
    forced_.assign(count, 0);
  }

  SatResult solve(int pin, int stuck, int conflicts, std::vector<std::pair<int, int>> &assignment, size_t max_support) {
    clear();
    solver_ = std::make_unique<CaDiCaL::Solver>();
    solver_->set("quiet", 1);
    next_var_ = 1;
    true_lit_ = new_var();
    add({true_lit_});
    stuck_ = stuck;

    // cone of the fault and its support
    std::vector<int> start;
    for (int k = dag_.stem_begin[pin]; k < dag_.stem_begin[pin + 1]; ++k) {
      int n = dag_.stems[k];
      forced_[n] = 1;
      start.push_back(n);
    }
    for (int k = dag_.branch_begin[pin]; k < dag_.branch_begin[pin + 1]; ++k) {
      int n = dag_.branches[k].node;
      slot_mask_[n] |= uint8_t(1u << dag_.branches[k].input);
      start.push_back(n);
    }
    for (int n : start) mark_cone(n);
    std::sort(cone_.begin(), cone_.end());
    std::vector<int> observed;
    for (int n : cone_)
      if (dag_.node_observation[n] >= 0) observed.push_back(n);
    if (observed.empty()) return SatResult::UNTESTABLE;
    for (int n : cone_) mark_support(n);
    if (support_.size() > max_support) return SatResult::ABORTED;
    std::sort(support_.begin(), support_.end());

    for (int n : support_) encode_good(n);
    for (int n : cone_) encode_bad(n);
    std::vector<int> any;
    for (int n : observed) {
      int a = new_var();
      int b = new_var();
      add({-a, good_one(n)});
      add({-a, bad_zero(n)});
      add({-b, good_zero(n)});
      add({-b, bad_one(n)});
      any.push_back(a);
      any.push_back(b);
    }
    add(any);
    solver_->limit("conflicts", conflicts);
    int status = solver_->solve();
    if (status == 20) return SatResult::UNTESTABLE;
    if (status != 10) return SatResult::ABORTED;
    assignment.clear();
    for (int n : support_) {
      const Node &node = dag_.nodes[n];
      if (node.kind != NodeKind::INPUT && node.kind != NodeKind::STATE) continue;
      if (node.kind == NodeKind::INPUT && fixed_input_[dag_.node_input[n]] != 2) continue;
      assignment.push_back({n, solver_->val(good_one_[n]) > 0 ? 1 : 0});
    }
    return SatResult::TEST;
  }

 private:
  const Dag &dag_;
  const std::vector<char> &reach_x_;
  const std::vector<int> &fixed_input_;
  std::unique_ptr<CaDiCaL::Solver> solver_;
  int next_var_ = 1;
  int true_lit_ = 0;
  int stuck_ = 0;
  std::vector<char> in_cone_;
  std::vector<char> in_support_;
  std::vector<int> cone_;
  std::vector<int> support_;
  std::vector<int> good_one_;
  std::vector<int> good_zero_;
  std::vector<int> bad_one_;
  std::vector<int> bad_zero_;
  std::vector<uint8_t> slot_mask_;
  std::vector<char> forced_;

  int new_var() { return next_var_++; }
  void add(std::initializer_list<int> clause) {
    for (int lit : clause) solver_->add(lit);
    solver_->add(0);
  }
  void add(const std::vector<int> &clause) {
    for (int lit : clause) solver_->add(lit);
    solver_->add(0);
  }
  void clear() {
    for (int n : cone_) {
      in_cone_[n] = 0;
      bad_one_[n] = bad_zero_[n] = 0;
      slot_mask_[n] = 0;
      forced_[n] = 0;
    }
    for (int n : support_) {
      in_support_[n] = 0;
      good_one_[n] = good_zero_[n] = 0;
    }
    cone_.clear();
    support_.clear();
  }
  void mark_cone(int start) {
    std::vector<int> work{start};
    while (!work.empty()) {
      int n = work.back();
      work.pop_back();
      if (in_cone_[n]) continue;
      in_cone_[n] = 1;
      cone_.push_back(n);
      for (int k = dag_.fanout_begin[n]; k < dag_.fanout_begin[n + 1]; ++k) work.push_back(dag_.fanout[k]);
    }
  }
  void mark_support(int start) {
    std::vector<int> work{start};
    while (!work.empty()) {
      int n = work.back();
      work.pop_back();
      if (in_support_[n]) continue;
      in_support_[n] = 1;
      support_.push_back(n);
      const int *sources = dag_.fanin_of(n);
      for (int k = 0; k < dag_.nodes[n].fanin_count; ++k) work.push_back(sources[k]);
    }
  }
  int good_one(int n) const { return good_one_[n]; }
  int good_zero(int n) const { return good_zero_[n]; }
  int bad_one(int n) const { return in_cone_[n] ? bad_one_[n] : good_one_[n]; }
  int bad_zero(int n) const { return in_cone_[n] ? bad_zero_[n] : good_zero_[n]; }

  void rails_for(int n, int &one, int &zero) {
    const Node &node = dag_.nodes[n];
    if (node.kind == NodeKind::CONST0) {
      one = -true_lit_;
      zero = true_lit_;
    } else if (node.kind == NodeKind::CONST1) {
      one = true_lit_;
      zero = -true_lit_;
    } else if (node.kind == NodeKind::XSOURCE) {
      one = -true_lit_;
      zero = -true_lit_;
    } else if (reach_x_[n]) {
      one = new_var();
      zero = new_var();
      add({-one, -zero});
    } else {
      one = new_var();
      zero = -one;
    }
  }

  // out rails from the function's prime covers over the given input rails
  void encode_gate(int n, const std::vector<int> &in_one, const std::vector<int> &in_zero, int one, int zero) {
    const Func &func = dag_.funcs[dag_.nodes[n].func];
    bool binary = !reach_x_[n];
    for (int rail = 0; rail < 2; ++rail) {
      const std::vector<Product> &cover = rail == 0 ? func.on_primes : func.off_primes;
      int out = rail == 0 ? one : zero;
      std::vector<int> terms;
      for (const Product &product : cover) {
        std::vector<int> lits;
        for (const Literal &literal : product) lits.push_back(literal.positive ? in_one[literal.input] : in_zero[literal.input]);
        std::vector<int> clause;
        for (int lit : lits) clause.push_back(-lit);
        clause.push_back(out);
        add(clause);
        if (binary) continue;
        if (lits.size() == 1) {
          terms.push_back(lits[0]);
        } else {
          int t = new_var();
          for (int lit : lits) add({-t, lit});
          terms.push_back(t);
        }
      }
      if (binary) continue;
      std::vector<int> clause{-out};
      clause.insert(clause.end(), terms.begin(), terms.end());
      add(clause);
    }
  }

  void encode_good(int n) {
    const Node &node = dag_.nodes[n];
    int one;
    int zero;
    rails_for(n, one, zero);
    good_one_[n] = one;
    good_zero_[n] = zero;
    if (node.kind == NodeKind::INPUT) {
      int fixed = fixed_input_[dag_.node_input[n]];
      if (fixed == 1) add({one});
      if (fixed == 0) add({zero});
      if (fixed == 2 && reach_x_[n]) add({one, zero});
      return;
    }
    if (node.kind != NodeKind::GATE) return;
    std::vector<int> in_one(node.fanin_count);
    std::vector<int> in_zero(node.fanin_count);
    const int *sources = dag_.fanin_of(n);
    for (int k = 0; k < node.fanin_count; ++k) {
      in_one[k] = good_one_[sources[k]];
      in_zero[k] = good_zero_[sources[k]];
    }
    encode_gate(n, in_one, in_zero, one, zero);
  }

  void encode_bad(int n) {
    const Node &node = dag_.nodes[n];
    if (forced_[n]) {
      bad_one_[n] = stuck_ ? true_lit_ : -true_lit_;
      bad_zero_[n] = stuck_ ? -true_lit_ : true_lit_;
      return;
    }
    if (node.kind != NodeKind::GATE) {
      bad_one_[n] = good_one_[n];
      bad_zero_[n] = good_zero_[n];
      return;
    }
    int one;
    int zero;
    rails_for(n, one, zero);
    bad_one_[n] = one;
    bad_zero_[n] = zero;
    std::vector<int> in_one(node.fanin_count);
    std::vector<int> in_zero(node.fanin_count);
    const int *sources = dag_.fanin_of(n);
    for (int k = 0; k < node.fanin_count; ++k) {
      if (slot_mask_[n] >> k & 1) {
        in_one[k] = stuck_ ? true_lit_ : -true_lit_;
        in_zero[k] = stuck_ ? -true_lit_ : true_lit_;
      } else {
        in_one[k] = bad_one(sources[k]);
        in_zero[k] = bad_zero(sources[k]);
      }
    }
    encode_gate(n, in_one, in_zero, one, zero);
  }
};

std::vector<char> unknown_reach(const Dag &dag) {
  std::vector<char> reach(dag.nodes.size(), 0);
  for (size_t n = 0; n < dag.nodes.size(); ++n) {
    const Node &node = dag.nodes[n];
    if (node.kind == NodeKind::XSOURCE) reach[n] = 1;
    const int *sources = dag.fanin_of(int(n));
    for (int k = 0; k < node.fanin_count; ++k)
      if (reach[sources[k]]) reach[n] = 1;
  }
  return reach;
}

struct Outcome {
  SatResult capture = SatResult::ABORTED;
  Cause cause = Cause::NONE;
  Pattern cube;
  int calls = 0;
  int aborts = 0;
};

}  // namespace

void Engine::deterministic_patterns() {
  auto begin = std::chrono::steady_clock::now();
  std::vector<char> reach_capture = unknown_reach(capture);
  std::vector<char> reach_macro = unknown_reach(macro_free);
  std::vector<char> reach_cut = unknown_reach(cut);
  auto fixed_of = [&](const Dag &dag) {
    std::vector<int> fixed(dag.inputs.size(), 2);
    std::vector<char> is_pi(design.netlist.ports.size(), 0);
    for (int port : design.pi_ports) is_pi[port] = 1;
    for (size_t i = 0; i < dag.inputs.size(); ++i) {
      int port = dag.input_port[i];
      if (port >= 0 && !is_pi[port] && dag.options.capture) fixed[i] = capture_port_value[port];
    }
    return fixed;
  };
  std::vector<int> fixed_capture = fixed_of(capture);
  std::vector<int> fixed_macro = fixed_of(macro_free);
  std::vector<int> fixed_cut = fixed_of(cut);
  std::vector<int> pi_of_port(design.netlist.ports.size(), -1);
  for (size_t k = 0; k < design.pi_ports.size(); ++k) pi_of_port[design.pi_ports[k]] = int(k);

  int threads = std::max(1, options.threads);
  std::vector<std::unique_ptr<FaultCnf>> cnf_capture(threads);
  std::vector<std::unique_ptr<FaultCnf>> cnf_macro(threads);
  std::vector<std::unique_ptr<FaultCnf>> cnf_cut(threads);
  std::vector<std::unique_ptr<FaultSimulator>> simulators(threads);
  const size_t max_support = 60000;
  double deadline = options.time_limit * 0.7;

  std::vector<int> remaining;
  for (int fault : targets)
    if (fault_class[fault] == FaultClass::NONE) remaining.push_back(fault);
  note("deterministic phase: " + std::to_string(remaining.size()) + " target faults left");
  int tested = 0;
  int redundant = 0;
  int macro = 0;
  int unknown = 0;
  int aborted = 0;
  size_t cursor = 0;
  int rounds = 0;
  while (cursor < remaining.size()) {
    if (elapsed() > deadline) {
      note("deterministic phase stopped at the time limit");
      break;
    }
    std::vector<int> batch;
    while (cursor < remaining.size() && int(batch.size()) < options.sat_batch) {
      int fault = remaining[cursor++];
      if (fault_class[fault] == FaultClass::NONE) batch.push_back(fault);
    }
    if (batch.empty()) break;
    std::vector<Outcome> outcomes(batch.size());
    parallel_for(int(batch.size()), [&](int i, int thread) {
      if (!cnf_capture[thread]) {
        cnf_capture[thread] = std::make_unique<FaultCnf>(capture, reach_capture, fixed_capture);
        cnf_macro[thread] = std::make_unique<FaultCnf>(macro_free, reach_macro, fixed_macro);
        cnf_cut[thread] = std::make_unique<FaultCnf>(cut, reach_cut, fixed_cut);
        simulators[thread] = std::make_unique<FaultSimulator>(capture, MAX_WORDS);
      }
      int fault = batch[i];
      Outcome &outcome = outcomes[i];
      std::vector<std::pair<int, int>> assignment;
      ++outcome.calls;
      outcome.capture = cnf_capture[thread]->solve(fault / 2, fault % 2, options.sat_conflicts, assignment, max_support);
      if (outcome.capture == SatResult::TEST) {
        Pattern cube;
        cube.pi.assign(design.pi_ports.size(), 2);
        cube.state.assign(design.chained_flops.size(), 2);
        for (auto &entry : assignment) {
          int n = entry.first;
          if (capture.nodes[n].kind == NodeKind::STATE) {
            cube.state[capture.node_state[n]] = uint8_t(entry.second);
          } else {
            int port = capture.input_port[capture.node_input[n]];
            if (port >= 0 && pi_of_port[port] >= 0) cube.pi[pi_of_port[port]] = uint8_t(entry.second);
          }
        }
        // confirm, then drop every care bit that the test does not need
        std::vector<std::pair<int, int>> care;  // (0 pi / 1 state, index)
        for (size_t k = 0; k < cube.pi.size(); ++k)
          if (cube.pi[k] != 2) care.push_back({0, int(k)});
        for (size_t k = 0; k < cube.state.size(); ++k)
          if (cube.state[k] != 2) care.push_back({1, int(k)});
        auto bit = [&](Pattern &p, const std::pair<int, int> &c) -> uint8_t & {
          return c.first == 0 ? p.pi[c.second] : p.state[c.second];
        };
        auto detects = [&](std::vector<Pattern> &set) {
          Values good;
          int count = int(set.size());
          good.resize(int(capture.nodes.size()), MAX_WORDS);
          set_capture_inputs(capture, good, set, 0, count);
          evaluate(capture, good);
          uint64_t detected[MAX_WORDS];
          simulators[thread]->run(good, FaultSite{fault / 2, fault % 2}, detected);
          std::vector<char> result(count, 0);
          for (int lane = 0; lane < count; ++lane) result[lane] = detected[lane >> 6] >> (lane & 63) & 1;
          return result;
        };
        std::vector<Pattern> probe{cube};
        if (!detects(probe)[0]) {
          outcome.capture = SatResult::ABORTED;
          outcome.cause = Cause::ABORTED;
          return;
        }
        std::vector<std::pair<int, int>> removable;
        for (size_t first = 0; first < care.size(); first += LANES) {
          std::vector<Pattern> set;
          for (size_t k = first; k < std::min(care.size(), first + LANES); ++k) {
            set.push_back(cube);
            bit(set.back(), care[k]) = 2;
          }
          auto result = detects(set);
          for (size_t k = 0; k < set.size(); ++k)
            if (result[k]) removable.push_back(care[first + k]);
        }
        // the largest prefix of the removable bits that can go together
        size_t done = 0;
        while (done < removable.size()) {
          std::vector<Pattern> set;
          Pattern base = cube;
          for (size_t k = done; k < std::min(removable.size(), done + LANES); ++k) {
            bit(base, removable[k]) = 2;
            set.push_back(base);
          }
          auto result = detects(set);
          size_t take = 0;
          while (take < set.size() && result[take]) ++take;
          if (take == 0) {
            ++done;
            continue;
          }
          cube = set[take - 1];
          done += take;
          if (take < set.size()) ++done;
        }
        outcome.cube = cube;
        return;
      }
      if (outcome.capture == SatResult::ABORTED) {
        ++outcome.aborts;
        outcome.cause = Cause::ABORTED;
        return;
      }
      // no test in the capture model: a redundancy proof, then the macros as the cause
      ++outcome.calls;
      SatResult free = cnf_cut[thread]->solve(fault / 2, fault % 2, options.sat_conflicts, assignment, max_support);
      if (free == SatResult::UNTESTABLE) {
        outcome.cause = Cause::REDUNDANT;
        return;
      }
      if (free == SatResult::ABORTED) {
        ++outcome.aborts;
        outcome.cause = Cause::ABORTED;
        return;
      }
      ++outcome.calls;
      SatResult with_macros = cnf_macro[thread]->solve(fault / 2, fault % 2, options.sat_conflicts, assignment, max_support);
      if (with_macros == SatResult::TEST) outcome.cause = Cause::MACRO;
      else if (with_macros == SatResult::UNTESTABLE) outcome.cause = Cause::UNKNOWN;
      else {
        ++outcome.aborts;
        outcome.cause = Cause::ABORTED;
      }
    });

    // merge the tests of the batch where their care bits agree, in fault order
    std::vector<Pattern> open;
    for (size_t i = 0; i < batch.size(); ++i) {
      Outcome &outcome = outcomes[i];
      sat_calls += outcome.calls;
      sat_aborts += outcome.aborts;
      int fault = batch[i];
      if (outcome.capture != SatResult::TEST) {
        if (outcome.cause == Cause::REDUNDANT) {
          fault_class[fault] = FaultClass::UNTESTABLE;
          ++redundant;
        } else {
          fault_class[fault] = FaultClass::UNDETECTED;
          if (outcome.cause == Cause::MACRO) ++macro;
          else if (outcome.cause == Cause::UNKNOWN) ++unknown;
          else ++aborted;
        }
        fault_cause[fault] = outcome.cause;
        continue;
      }
      ++tested;
      const Pattern &cube = outcome.cube;
      bool merged = false;
      for (auto &pattern : open) {
        bool fits = true;
        for (size_t k = 0; k < cube.pi.size() && fits; ++k)
          if (cube.pi[k] != 2 && pattern.pi[k] != 2 && cube.pi[k] != pattern.pi[k]) fits = false;
        for (size_t k = 0; k < cube.state.size() && fits; ++k)
          if (cube.state[k] != 2 && pattern.state[k] != 2 && cube.state[k] != pattern.state[k]) fits = false;
        if (!fits) continue;
        for (size_t k = 0; k < cube.pi.size(); ++k)
          if (cube.pi[k] != 2) pattern.pi[k] = cube.pi[k];
        for (size_t k = 0; k < cube.state.size(); ++k)
          if (cube.state[k] != 2) pattern.state[k] = cube.state[k];
        merged = true;
        break;
      }
      if (!merged) open.push_back(cube);
    }
    // random fill, reset weighted as in the random phase
    int reset_pi = -1;
    for (size_t k = 0; k < design.pi_ports.size(); ++k)
      if (design.netlist.ports[design.pi_ports[k]].name == design.settings.reset_input) reset_pi = int(k);
    int first_new = int(patterns.size());
    for (auto &pattern : open) {
      Rng rng(options.seed * 1000003ULL + patterns.size());
      for (size_t k = 0; k < pattern.pi.size(); ++k)
        if (pattern.pi[k] == 2) {
          pattern.pi[k] = rng.next() & 1;
          if (int(k) == reset_pi) pattern.pi[k] = (rng.next() % uint64_t(design.settings.reset_low_one_in)) == 0 ? 0 : 1;
        }
      for (auto &bit : pattern.state)
        if (bit == 2) bit = rng.next() & 1;
      patterns.push_back(pattern);
    }
    deterministic_generated += int(open.size());
    // drop what the new patterns detect
    std::vector<int> undetected;
    for (int fault : targets)
      if (fault_class[fault] == FaultClass::NONE) undetected.push_back(fault);
    for (int first = first_new; first < int(patterns.size()); first += LANES) {
      int count = std::min(LANES, int(patterns.size()) - first);
      std::vector<int> first_lane;
      simulate_block(patterns, first, count, undetected, first_lane);
      std::vector<int> still;
      for (size_t i = 0; i < undetected.size(); ++i) {
        if (first_lane[i] >= 0) {
          fault_class[undetected[i]] = FaultClass::DETECTED;
          fault_pattern[undetected[i]] = first + first_lane[i] + 1;
        } else {
          still.push_back(undetected[i]);
        }
      }
      undetected.swap(still);
    }
    for (size_t i = 0; i < batch.size(); ++i)
      if (outcomes[i].capture == SatResult::TEST && fault_class[batch[i]] == FaultClass::NONE) {
        fault_class[batch[i]] = FaultClass::UNDETECTED;
        fault_cause[batch[i]] = Cause::ABORTED;
        ++aborted;
      }
    ++rounds;
    std::ostringstream text;
    text << "SAT round " << rounds << ": " << batch.size() << " targets, " << open.size() << " patterns (" << patterns.size()
         << " in all), " << undetected.size() << " faults left; tests " << tested << ", redundant " << redundant << ", macro " << macro
         << ", unknown " << unknown << ", aborted " << aborted;
    note(text.str());
  }
  for (int fault : targets)
    if (fault_class[fault] == FaultClass::NONE) {
      fault_class[fault] = FaultClass::UNDETECTED;
      fault_cause[fault] = Cause::ABORTED;
    }
  phase_done("deterministic patterns", begin);
}

void Engine::debug_fault(const std::string &name) {
  int target = -1;
  for (int fault = 0; fault < design.fault_count(); ++fault)
    if (design.fault_name(fault) == name) target = fault;
  if (target < 0) {
    note("no fault " + name);
    return;
  }
  std::vector<int> fixed_capture(capture.inputs.size(), 2);
  std::vector<char> is_pi(design.netlist.ports.size(), 0);
  for (int port : design.pi_ports) is_pi[port] = 1;
  for (size_t i = 0; i < capture.inputs.size(); ++i) {
    int port = capture.input_port[i];
    if (port >= 0 && !is_pi[port]) fixed_capture[i] = capture_port_value[port];
  }
  std::vector<int> fixed_macro(macro_free.inputs.size(), 2);
  for (size_t i = 0; i < macro_free.inputs.size(); ++i) {
    int port = macro_free.input_port[i];
    if (port >= 0 && !is_pi[port]) fixed_macro[i] = capture_port_value[port];
  }
  std::vector<int> fixed_cut(cut.inputs.size(), 2);
  auto reach_capture = unknown_reach(capture);
  auto reach_macro = unknown_reach(macro_free);
  auto reach_cut = unknown_reach(cut);
  std::vector<std::pair<int, int>> assignment;
  const char *names[] = {"test", "untestable", "aborted"};
  FaultCnf a(capture, reach_capture, fixed_capture);
  FaultCnf b(macro_free, reach_macro, fixed_macro);
  FaultCnf c(cut, reach_cut, fixed_cut);
  note("fault " + name + ": representative " +
       design.fault_name(design.representative[target]));
  note(std::string("capture model: ") + names[int(a.solve(target / 2, target % 2, options.sat_conflicts, assignment, 1 << 30))]);
  {
    Pattern cube;
    cube.pi.assign(design.pi_ports.size(), 2);
    cube.state.assign(design.chained_flops.size(), 2);
    std::string text = "assignment:";
    for (auto &entry : assignment) {
      int n = entry.first;
      text += " " + std::to_string(n) + "=" + std::to_string(entry.second);
      if (capture.nodes[n].kind == NodeKind::STATE) cube.state[capture.node_state[n]] = uint8_t(entry.second);
      else
        for (size_t k = 0; k < design.pi_ports.size(); ++k)
          if (capture.input_port[capture.node_input[n]] == design.pi_ports[k]) cube.pi[k] = uint8_t(entry.second);
    }
    note(text);
    std::vector<Pattern> set{cube};
    Values good;
    good.resize(int(capture.nodes.size()), 1);
    set_capture_inputs(capture, good, set, 0, 1);
    evaluate(capture, good);
    FaultSimulator simulator(capture, 1);
    uint64_t detected[MAX_WORDS];
    bool seen = simulator.run(good, FaultSite{target / 2, target % 2}, detected);
    text = std::string("simulation of the cube: ") + (seen ? "detected" : "not detected") + "; values";
    for (size_t n = 0; n < capture.nodes.size(); ++n) text += " " + std::to_string(n) + ":" + "01X"[lane_value(good.at(int(n)), 0)];
    note(text);
  }
  note(std::string("macro-free model: ") + names[int(b.solve(target / 2, target % 2, options.sat_conflicts, assignment, 1 << 30))]);
  note(std::string("cut model: ") + names[int(c.solve(target / 2, target % 2, options.sat_conflicts, assignment, 1 << 30))]);
  for (const Dag *dag : {&capture, &macro_free}) {
    int pin = target / 2;
    for (int k = dag->branch_begin[pin]; k < dag->branch_begin[pin + 1]; ++k) {
      int n = dag->branches[k].node;
      std::string text = "branch node " + std::to_string(n) + " slot " + std::to_string(dag->branches[k].input) + " func " +
                         dag->funcs[dag->nodes[n].func].name + " inputs";
      for (int j = 0; j < dag->nodes[n].fanin_count; ++j) {
        int s = dag->fanin_of(n)[j];
        text += " " + std::to_string(s) + ":" + std::to_string(int(dag->nodes[s].kind));
      }
      text += " fanout";
      for (int j = dag->fanout_begin[n]; j < dag->fanout_begin[n + 1]; ++j) text += " " + std::to_string(dag->fanout[j]);
      note(text);
    }
  }
}
