#include <algorithm>
#include <array>
#include <map>
#include <iomanip>
#include <memory>
#include <sstream>

#include "engine.h"

namespace {

struct SlotForce {
  int slot;
  uint64_t one[MAX_WORDS];
  uint64_t zero[MAX_WORDS];
};

struct NodeForce {
  uint64_t one[MAX_WORDS] = {0, 0, 0, 0};
  uint64_t zero[MAX_WORDS] = {0, 0, 0, 0};
  bool stem = false;
  std::vector<SlotForce> slots;
};

// the level of a flop's clock expression over its clock pins, in the order that the capture node reads them
struct ClockFunction {
  Func func;
  int pins = 0;
};

ClockFunction clock_function(const CellType &type) {
  std::vector<int> variables;
  type.clocked_on.variables(variables);
  std::vector<int> pins;
  for (int v : variables)
    if (v != type.state_var && v != type.state_var + 1 && std::find(pins.begin(), pins.end(), v) == pins.end()) pins.push_back(v);
  ClockFunction clock;
  clock.pins = int(pins.size());
  clock.func.name = type.name + ".clock";
  clock.func.inputs = clock.pins;
  clock.func.table.resize(size_t(1) << clock.pins);
  for (unsigned m = 0; m < (1u << clock.pins); ++m) {
    std::vector<bool> values(type.pins.size() + 2, false);
    for (int k = 0; k < clock.pins; ++k) values[pins[k]] = m >> k & 1;
    clock.func.table[m] = type.clocked_on.eval(values) ? 1 : 0;
  }
  clock.func.build_primes();
  return clock;
}

// per chained flop and lane, over the evaluations of the chain test: clock low in both frames every
// time, high every time, and low then high before every shift pulse
struct ClockWatch {
  std::vector<std::array<uint64_t, MAX_WORDS>> constant_low;
  std::vector<std::array<uint64_t, MAX_WORDS>> constant_high;
  std::vector<std::array<uint64_t, MAX_WORDS>> pulsed;

  explicit ClockWatch(size_t flops) {
    std::array<uint64_t, MAX_WORDS> all;
    all.fill(~0ULL);
    constant_low.assign(flops, all);
    constant_high.assign(flops, all);
    pulsed.assign(flops, all);
  }
  bool lane(const std::vector<std::array<uint64_t, MAX_WORDS>> &mask, size_t flop, int lane) const {
    return mask[flop][lane >> 6] >> (lane & 63) & 1;
  }
};

}  // namespace

// cycle-level simulation of the vectors of the STIL file, lane 0 the good machine and every other
// lane one fault; each vector is one evaluation of the capture model: its clock-low frame gives
// the strobe, and its capture nodes the state after a following rising edge
class ShiftSimulator {
 public:
  ShiftSimulator(const Engine &engine, int words) : engine_(engine), dag_(engine.capture), words_(words) {
    values_.resize(int(dag_.nodes.size()), words);
    force_of_node_.assign(dag_.nodes.size(), -1);
  }

  void set_clock_functions(const std::vector<const ClockFunction *> &functions) { clock_of_flop_ = functions; }

  void inject(const std::vector<int> &faults) {
    forces_.clear();
    std::fill(force_of_node_.begin(), force_of_node_.end(), -1);
    faults_ = faults;
    for (size_t i = 0; i < faults.size(); ++i) {
      int lane = int(i) + 1;
      int pin = faults[i] / 2;
      int stuck = faults[i] % 2;
      uint64_t bit = 1ULL << (lane & 63);
      int word = lane >> 6;
      for (int k = dag_.stem_begin[pin]; k < dag_.stem_begin[pin + 1]; ++k) {
        NodeForce &force = force_for(dag_.stems[k]);
        force.stem = true;
        (stuck ? force.one : force.zero)[word] |= bit;
      }
      for (int k = dag_.branch_begin[pin]; k < dag_.branch_begin[pin + 1]; ++k) {
        NodeForce &force = force_for(dag_.branches[k].node);
        SlotForce *slot = nullptr;
        for (auto &existing : force.slots)
          if (existing.slot == dag_.branches[k].input) slot = &existing;
        if (!slot) {
          force.slots.push_back(SlotForce{dag_.branches[k].input, {0, 0, 0, 0}, {0, 0, 0, 0}});
          slot = &force.slots.back();
        }
        (stuck ? slot->one : slot->zero)[word] |= bit;
      }
    }
  }

  void set_input(int port, int value) {
    int n = port_node_[port];
    if (n >= 0) set_all(values_.at(n), words_, value);
  }

  void prepare_ports() {
    port_node_.assign(engine_.design.netlist.ports.size(), -1);
    for (size_t i = 0; i < dag_.inputs.size(); ++i)
      if (dag_.input_port[i] >= 0) port_node_[dag_.input_port[i]] = dag_.inputs[i];
  }

  // state of the chained flops: after a rising edge the capture values, otherwise the value after clears
  void clock(bool edge) {
    const std::vector<int> &source = edge ? dag_.capture_node : dag_.qeff_node;
    for (size_t f = 0; f < dag_.state_node.size(); ++f) {
      Rail *state = values_.at(dag_.state_node[f]);
      const Rail *next = values_.at(source[f]);
      for (int w = 0; w < words_; ++w) state[w] = next[w];
    }
  }

  // every faulty lane starts from `init`, the good machine from unknown
  void reset_state(int init) {
    for (size_t f = 0; f < dag_.state_node.size(); ++f) {
      Rail *rail = values_.at(dag_.state_node[f]);
      set_all(rail, words_, init);
      set_lane(rail, 0, 2);
    }
  }

  void start(int lane, int flop, int value) { set_lane(values_.at(dag_.state_node[flop]), lane, value); }

  // the clock level of every chained flop in both frames, with the fault's forced pins applied
  void watch_clocks(ClockWatch &watch, bool pulse_follows) {
    Rail level_low[MAX_WORDS];
    Rail level_high[MAX_WORDS];
    for (size_t f = 0; f < dag_.capture_node.size(); ++f) {
      const ClockFunction &clock = *clock_of_flop_[f];
      int node = dag_.capture_node[f];
      const int *sources = dag_.fanin_of(node);
      const Rail *in[16];
      Rail modified[16][MAX_WORDS];
      for (int k = 0; k < 2 * clock.pins; ++k) in[k] = values_.at(sources[k]);
      int fi = force_of_node_[node];
      if (fi >= 0)
        for (auto &slot : forces_[fi].slots) {
          if (slot.slot >= 2 * clock.pins) continue;
          for (int w = 0; w < words_; ++w) {
            uint64_t any = slot.one[w] | slot.zero[w];
            modified[slot.slot][w].one = (in[slot.slot][w].one & ~any) | slot.one[w];
            modified[slot.slot][w].zero = (in[slot.slot][w].zero & ~any) | slot.zero[w];
          }
          in[slot.slot] = modified[slot.slot];
        }
      eval_func(clock.func, in, words_, level_low);
      eval_func(clock.func, in + clock.pins, words_, level_high);
      for (int w = 0; w < words_; ++w) {
        watch.constant_low[f][w] &= level_low[w].zero & level_high[w].zero;
        watch.constant_high[f][w] &= level_low[w].one & level_high[w].one;
        if (pulse_follows) watch.pulsed[f][w] &= level_low[w].zero & level_high[w].one;
      }
    }
  }

  void evaluate_all() {
    int count = int(dag_.nodes.size());
    for (int n = 0; n < count; ++n) {
      const Node &node = dag_.nodes[n];
      Rail *out = values_.at(n);
      int fi = force_of_node_[n];
      switch (node.kind) {
      case NodeKind::CONST0: set_all(out, words_, 0); break;
      case NodeKind::CONST1: set_all(out, words_, 1); break;
      case NodeKind::XSOURCE: set_all(out, words_, 2); break;
      case NodeKind::INPUT:
      case NodeKind::STATE: break;
      case NodeKind::GATE: {
        const Rail *in[8];
        const int *sources = dag_.fanin_of(n);
        for (int k = 0; k < node.fanin_count; ++k) in[k] = values_.at(sources[k]);
        if (fi >= 0 && !forces_[fi].slots.empty()) {
          Rail modified[8][MAX_WORDS];
          for (auto &slot : forces_[fi].slots) {
            for (int w = 0; w < words_; ++w) {
              uint64_t any = slot.one[w] | slot.zero[w];
              modified[slot.slot][w].one = (in[slot.slot][w].one & ~any) | slot.one[w];
              modified[slot.slot][w].zero = (in[slot.slot][w].zero & ~any) | slot.zero[w];
            }
            in[slot.slot] = modified[slot.slot];
          }
          eval_func(dag_.funcs[node.func], in, words_, out);
        } else {
          eval_func(dag_.funcs[node.func], in, words_, out);
        }
        break;
      }
      }
      if (fi >= 0 && forces_[fi].stem) {
        const NodeForce &force = forces_[fi];
        for (int w = 0; w < words_; ++w) {
          uint64_t any = force.one[w] | force.zero[w];
          out[w].one = (out[w].one & ~any) | force.one[w];
          out[w].zero = (out[w].zero & ~any) | force.zero[w];
        }
      }
    }
  }

  // lanes where a known value differs from the expected one; lane 0 reports a good-machine mismatch
  void strobe(int node, int expected, uint64_t *detected, bool &good_mismatch) {
    if (expected == 2) return;
    const Rail *value = values_.at(node);
    for (int w = 0; w < words_; ++w) detected[w] |= expected ? value[w].zero : value[w].one;
    if (lane_value(value, 0) != expected) good_mismatch = true;
  }

  Values values_;

 private:
  NodeForce &force_for(int node) {
    if (force_of_node_[node] < 0) {
      force_of_node_[node] = int(forces_.size());
      forces_.emplace_back();
    }
    return forces_[force_of_node_[node]];
  }

  const Engine &engine_;
  const Dag &dag_;
  int words_;
  std::vector<NodeForce> forces_;
  std::vector<int> force_of_node_;
  std::vector<int> faults_;
  std::vector<int> port_node_;
  std::vector<const ClockFunction *> clock_of_flop_;
};

void Engine::shift_simulation() {
  auto begin = std::chrono::steady_clock::now();
  std::vector<int> faults;
  for (int fault = 0; fault < design.fault_count(); ++fault)
    if (design.representative[fault] == fault && shift_fault[fault] && fault_class[fault] == FaultClass::NONE) faults.push_back(fault);
  bool trace_shift = false;
  if (!debug_name.empty()) {
    auto named = std::find_if(faults.begin(), faults.end(), [&](int fault) { return design.fault_name(fault) == debug_name; });
    if (named != faults.end()) {
      int fault = *named;
      faults.assign(1, fault);
      trace_shift = true;
    }
  }
  shift_simulated = int(faults.size());
  if (faults.empty() || patterns.empty()) {
    for (int fault : faults) {
      fault_class[fault] = FaultClass::UNDETECTED;
      fault_cause[fault] = Cause::ABORTED;
    }
    shift_undetected = int(faults.size());
    phase_done("shift simulation", begin);
    return;
  }
  std::vector<std::vector<uint8_t>> outputs_of;
  std::vector<std::vector<uint8_t>> captured_of;
  all_responses(outputs_of, captured_of);
  // pattern n (0-based) of the STIL file; the chain test, if any, comes first and has no capture
  int flushes = first_capture_pattern() - 1;
  int total_patterns = stil_pattern_count();
  int length = design.max_length;
  const Netlist &netlist = design.netlist;
  auto loaded_state = [&](int n) -> const std::vector<uint8_t> & { return n < flushes ? flush.state : patterns[n - flushes].state; };
  auto unloaded_state = [&](int n) -> const std::vector<uint8_t> & { return n < flushes ? flush.state : captured_of[n - flushes]; };

  // nodes and ports that the vectors touch
  std::vector<int> scan_in_port(design.chains.size());
  std::vector<int> scan_out_node(design.chains.size());
  for (size_t c = 0; c < design.chains.size(); ++c)
    for (size_t p = 0; p < netlist.ports.size(); ++p) {
      if (netlist.ports[p].name == design.chains[c].scan_in) scan_in_port[c] = int(p);
      if (netlist.ports[p].name == design.chains[c].scan_out) scan_out_node[c] = capture.net_node_a[netlist.ports[p].net];
    }
  std::vector<int> po_node(design.po_ports.size());
  for (size_t k = 0; k < design.po_ports.size(); ++k) po_node[k] = capture.net_node_a[netlist.ports[design.po_ports[k]].net];
  std::vector<int> shift_value(netlist.ports.size(), 0);
  for (size_t p = 0; p < netlist.ports.size(); ++p) {
    auto it = design.settings.shift_values.find(netlist.ports[p].name);
    if (it != design.settings.shift_values.end()) shift_value[p] = it->second;
  }
  std::map<int, ClockFunction> clock_of_type;
  std::vector<const ClockFunction *> clock_of_flop(design.chained_flops.size());
  for (size_t f = 0; f < design.chained_flops.size(); ++f) {
    int type = design.cell_type[design.chained_flops[f]];
    if (!clock_of_type.count(type)) clock_of_type[type] = clock_function(design.library.cells[type]);
    clock_of_flop[f] = &clock_of_type[type];
  }

  // expected scan-in and scan-out bit k (1-based) of chain c for the load of pattern n (0-based)
  auto load_bit = [&](int n, size_t c, int k) {
    const Chain &chain = design.chains[c];
    if (n >= total_patterns) return 0;
    int position = length + 1 - k;
    if (position > chain.length) return 0;
    return loaded_state(n)[chain.flops[position - 1]] ^ chain.load_parity[position - 1];
  };
  auto unload_bit = [&](int n, size_t c, int j) {
    const Chain &chain = design.chains[c];
    if (n <= 0 || j > chain.length) return 2;
    int position = chain.length + 1 - j;
    int bit = unloaded_state(n - 1)[chain.flops[position - 1]];
    return bit == 2 ? 2 : bit ^ chain.unload_parity[position - 1];
  };

  int group_size = LANES - 1;
  // the vectors of up to `limit` patterns for one group; returns each fault's pattern or 0. Every faulty
  // lane starts from `init` but for the flops that `starts` sets, and `watch` follows the clocks
  auto simulate_group = [&](const std::vector<int> &group, int limit, int init, std::vector<int> &found, int &patterns_done,
                            bool &good_mismatch, const std::vector<std::pair<int, int>> *starts, ClockWatch *watch) {
    int lanes = int(group.size()) + 1;
    int words = (lanes + 63) / 64;
    int simulate_patterns = std::min(total_patterns, limit);
    ShiftSimulator sim(*this, words);
    sim.prepare_ports();
    sim.inject(group);
    sim.set_clock_functions(clock_of_flop);
    found.assign(group.size(), 0);
    int open = int(group.size());
    auto credit = [&](uint64_t *detected, int pattern) {
      for (int lane = 1; lane < lanes; ++lane)
        if ((detected[lane >> 6] >> (lane & 63) & 1) && !found[lane - 1]) {
          found[lane - 1] = pattern;
          --open;
        }
    };
    auto inputs_shift = [&](bool scan_enable) {
      for (size_t p = 0; p < netlist.ports.size(); ++p) {
        if (netlist.ports[p].output || design.port_constant[p] >= 0 || int(p) == design.clock_port) continue;
        sim.set_input(int(p), int(p) == design.scan_enable_port ? (scan_enable ? 1 : 0) : shift_value[p]);
      }
    };
    auto evaluate = [&](bool pulse_follows) {
      sim.evaluate_all();
      if (watch) sim.watch_clocks(*watch, pulse_follows);
    };
    // test_setup
    sim.reset_state(init);
    if (starts)
      for (size_t i = 0; i < starts->size(); ++i) sim.start(int(i) + 1, (*starts)[i].first, (*starts)[i].second);
    inputs_shift(true);
    for (size_t c = 0; c < design.chains.size(); ++c) sim.set_input(scan_in_port[c], 0);
    evaluate(false);
    sim.clock(false);
    evaluate(false);
    patterns_done = 0;
    good_mismatch = false;
    for (int n = 0; n <= simulate_patterns && open > 0; ++n) {
      // load_unload: the load of pattern n and the unload of pattern n - 1. The unload that ends a pass
      // also shifts in the next pattern, as the STIL file does, because a faulty clock enable that a flop
      // drives can make the unloaded bits depend on what is shifted in
      bool last = n == simulate_patterns;
      uint64_t detected[MAX_WORDS] = {0, 0, 0, 0};
      for (int k = 1; k <= length; ++k) {
        sim.clock(k > 1);
        inputs_shift(true);
        for (size_t c = 0; c < design.chains.size(); ++c) sim.set_input(scan_in_port[c], load_bit(n, c, k));
        evaluate(k < length || !last);
        for (size_t c = 0; c < design.chains.size(); ++c) sim.strobe(scan_out_node[c], unload_bit(n, c, k), detected, good_mismatch);
      }
      if (n > 0) credit(detected, n);
      if (last) break;
      sim.clock(true);
      for (size_t c = 0; c < design.chains.size(); ++c) sim.set_input(scan_in_port[c], 0);
      evaluate(false);
      if (n >= flushes) {
        // capture
        const Pattern &pattern = patterns[n - flushes];
        sim.clock(false);
        inputs_shift(false);
        sim.evaluate_all();
        sim.clock(false);
        for (size_t k = 0; k < design.pi_ports.size(); ++k) sim.set_input(design.pi_ports[k], pattern.pi[k]);
        sim.evaluate_all();
        uint64_t strobed[MAX_WORDS] = {0, 0, 0, 0};
        for (size_t k = 0; k < design.po_ports.size(); ++k) sim.strobe(po_node[k], outputs_of[n - flushes][k], strobed, good_mismatch);
        credit(strobed, n + 1);
        sim.clock(true);
        sim.evaluate_all();
        sim.clock(false);
        inputs_shift(true);
        sim.evaluate_all();
      }
      patterns_done = n + 1;
      if (trace_shift) {
        int unknown[2] = {0, 0};
        int differ = 0;
        for (size_t f = 0; f < capture.state_node.size(); ++f) {
          const Rail *rail = sim.values_.at(capture.state_node[f]);
          int good = lane_value(rail, 0);
          int bad = lane_value(rail, 1);
          unknown[0] += good == 2;
          unknown[1] += bad == 2;
          differ += good != 2 && bad != 2 && good != bad;
        }
        note("trace pattern " + std::to_string(n + 1) + ": unknown states good " + std::to_string(unknown[0]) + ", faulty " +
             std::to_string(unknown[1]) + ", differing " + std::to_string(differ) + ", found " + std::to_string(found[0]));
      }
    }
  };

  // passes of growing length from an unknown start, each on the faults that the one before left. A
  // stopped flop that later loads a known value can make a fault seen only many patterns on, so the
  // last pass goes to the shift model's limit; a fault left by a pass that did not reach the last
  // pattern is aborted, never unknown
  std::vector<int> detected_at(faults.size(), 0);
  std::vector<char> completed(faults.size(), 0);
  std::vector<char> by_chain_test(faults.size(), 0);
  std::vector<int> pending(faults.size());
  for (size_t i = 0; i < faults.size(); ++i) pending[i] = int(i);
  struct Pass {
    int limit;
    std::vector<int> inits;
  };
  std::vector<Pass> passes;
  for (int length : {1, 8, 32, options.shift_patterns}) {
    int limit = std::min(std::min(length, options.shift_patterns), total_patterns);
    if (passes.empty() || limit > passes.back().limit) passes.push_back({limit, {2}});
  }
  // a last pass, which only labels, starts the faulty machines from all zeros and from all ones: a
  // fault that shows there is blocked by the unknown power-up value of a flop that the test has not set
  passes.push_back({std::min(8, options.shift_patterns), {0, 1}});
  std::vector<char> power_up_only(faults.size(), 0);
  int checked_patterns = 0;
  int mismatch_groups = 0;
  bool chain_test_pass = flushes > 0 && passes[0].limit == 1;
  // per fault of the first pass that stops flops: the last stopped flop of each chain
  std::vector<std::vector<int>> stopped_last(faults.size());
  int stop_faults = 0;
  int unwatched_groups = 0;
  for (size_t pass = 0; pass < passes.size() && !pending.empty(); ++pass) {
    int limit = std::min(passes[pass].limit, total_patterns);
    int groups = int((pending.size() + group_size - 1) / group_size);
    bool watching = pass == 0 && chain_test_pass;
    std::vector<int> result(pending.size(), 0);
    for (size_t run = 0; run < passes[pass].inits.size(); ++run) {
      int init = passes[pass].inits[run];
      std::vector<int> done(groups, 0);
      std::vector<char> mismatch(groups, 0);
      std::vector<char> unwatched(groups, 0);
      std::vector<int> found_all(pending.size(), 0);
      parallel_for(groups, [&](int g, int) {
        std::vector<int> group;
        for (int i = g * group_size; i < std::min(int(pending.size()), (g + 1) * group_size); ++i) group.push_back(faults[pending[i]]);
        std::vector<int> found;
        bool good_mismatch = false;
        std::unique_ptr<ClockWatch> watch;
        if (watching) watch = std::make_unique<ClockWatch>(design.chained_flops.size());
        simulate_group(group, limit, init, found, done[g], good_mismatch, nullptr, watch.get());
        mismatch[g] = good_mismatch;
        for (size_t i = 0; i < group.size(); ++i) found_all[g * group_size + i] = found[i];
        if (!watch) return;
        // the good machine must pulse every chained flop, or no stop is judged in this group
        for (size_t f = 0; f < design.chained_flops.size(); ++f)
          if (!watch->lane(watch->pulsed, f, 0)) unwatched[g] = 1;
        if (unwatched[g] || good_mismatch) return;
        for (size_t i = 0; i < group.size(); ++i) {
          if (found[i]) continue;
          int lane = int(i) + 1;
          bool stop = true;
          std::vector<int> last(design.chains.size(), -1);
          for (size_t f = 0; f < design.chained_flops.size() && stop; ++f) {
            bool held = watch->lane(watch->constant_low, f, lane) || watch->lane(watch->constant_high, f, lane);
            if (!held && !watch->lane(watch->pulsed, f, lane)) stop = false;
            if (!held) continue;
            int chain = design.flop_chain[f];
            if (last[chain] < 0 || design.flop_position[f] > design.flop_position[last[chain]]) last[chain] = int(f);
          }
          if (!stop) continue;
          std::vector<int> candidates;
          for (int f : last)
            if (f >= 0) candidates.push_back(f);
          stopped_last[pending[g * group_size + i]] = candidates;
        }
      });
      for (size_t i = 0; i < pending.size(); ++i) {
        if (run == 0) result[i] = found_all[i];
        else result[i] = (result[i] && found_all[i]) ? std::max(result[i], found_all[i]) : 0;
      }
      for (int g = 0; g < groups; ++g) {
        checked_patterns = std::max(checked_patterns, done[g]);
        mismatch_groups += mismatch[g];
        unwatched_groups += unwatched[g];
      }
    }
    std::vector<int> still;
    for (size_t i = 0; i < pending.size(); ++i) {
      if (passes[pass].inits.size() > 1) {
        power_up_only[pending[i]] = result[i] != 0;
        continue;
      }
      detected_at[pending[i]] = result[i];
      completed[pending[i]] = limit >= total_patterns;
      if (!result[i]) still.push_back(pending[i]);
    }
    bool label = passes[pass].inits.size() > 1;
    long seen = std::count_if(pending.begin(), pending.end(), [&](int i) { return power_up_only[i] != 0; });
    note("shift model pass " + std::to_string(pass + 1) + ": " + std::to_string(pending.size()) + " faults over up to " +
         std::to_string(limit) + " patterns" +
         (label ? " from zero and one states, " + std::to_string(seen) + " seen there (power-up)"
                : ", " + std::to_string(still.size()) + " left"));
    pending.swap(still);

    if (watching) {
      // chain test credit: a fault that stops flops and leaves every other chained flop pulsing is
      // detected when the last stopped flop of some chain shows a known wrong strobe with its value
      // at 0 and again at 1, the other flops unknown
      if (unwatched_groups) note("warning: chain test: the good machine does not pulse every chained flop, no stop is judged");
      std::vector<int> trial_fault;
      std::vector<std::pair<int, int>> trial_start;
      std::vector<int> trial_owner;
      for (int i : pending) {
        if (stopped_last[i].empty()) continue;
        ++stop_faults;
        for (int flop : stopped_last[i])
          for (int value = 0; value < 2; ++value) {
            trial_fault.push_back(faults[i]);
            trial_start.push_back({flop, value});
            trial_owner.push_back(i);
          }
      }
      int trials = int(trial_fault.size());
      int trial_groups = (trials + group_size - 1) / group_size;
      std::vector<int> shown(trials, 0);
      parallel_for(trial_groups, [&](int g, int) {
        int first = g * group_size;
        int end = std::min(trials, first + group_size);
        std::vector<int> group(trial_fault.begin() + first, trial_fault.begin() + end);
        std::vector<std::pair<int, int>> starts(trial_start.begin() + first, trial_start.begin() + end);
        std::vector<int> found;
        int done = 0;
        bool good_mismatch = false;
        simulate_group(group, 1, 2, found, done, good_mismatch, &starts, nullptr);
        for (size_t i = 0; i < group.size(); ++i) shown[first + i] = found[i] == 1;
      });
      std::vector<char> credited(faults.size(), 0);
      for (int t = 0; t + 1 < trials; t += 2)
        if (shown[t] && shown[t + 1]) credited[trial_owner[t]] = 1;
      std::vector<int> rest;
      std::string uncredited;
      for (int i : pending) {
        if (!credited[i]) {
          if (!stopped_last[i].empty() && std::count(uncredited.begin(), uncredited.end(), ',') < 20)
            uncredited += ", " + design.fault_name(faults[i]);
          rest.push_back(i);
          continue;
        }
        by_chain_test[i] = 1;
        detected_at[i] = 1;
      }
      chain_test_stops = stop_faults;
      chain_test_credited = int(pending.size() - rest.size());
      note("chain test: " + std::to_string(stop_faults) + " faults stop flops and leave the others pulsing, " +
           std::to_string(chain_test_credited) + " detected for every value of the stopped flops, " + std::to_string(trials) +
           " trials");
      if (!uncredited.empty()) note("chain test: stops that no strobe shows for both values" + uncredited.substr(1));
      pending.swap(rest);
    }
  }

  for (size_t i = 0; i < faults.size(); ++i) {
    int fault = faults[i];
    if (detected_at[i] > 0) {
      fault_class[fault] = FaultClass::DETECTED;
      fault_cause[fault] = by_chain_test[i] ? Cause::CHAIN_TEST : Cause::NONE;
      fault_pattern[fault] = detected_at[i];
      ++shift_detected;
    } else {
      fault_class[fault] = FaultClass::UNDETECTED;
      fault_cause[fault] = completed[i] ? Cause::UNKNOWN : power_up_only[i] ? Cause::POWER_UP : Cause::ABORTED;
      ++shift_undetected;
      if (fault_cause[fault] == Cause::POWER_UP) ++shift_power_up;
    }
  }
  good_machine_checked = checked_patterns;
  good_machine_mismatches = mismatch_groups;
  std::ostringstream text;
  text << "shift model: " << faults.size() << " faults, " << shift_detected << " detected (" << chain_test_credited
       << " by the chain test), " << shift_undetected << " undetected; good machine over " << good_machine_checked << " patterns, "
       << good_machine_mismatches << " groups with a mismatch against the expected data";
  note(text.str());
  phase_done("shift simulation", begin);
}
