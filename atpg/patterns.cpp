#include <algorithm>
#include <atomic>
#include <iomanip>
#include <iostream>
#include <sstream>
#include <thread>

#include "engine.h"

Rng::Rng(uint64_t seed) {
  uint64_t x = seed;
  for (auto &word : s) {
    x += 0x9e3779b97f4a7c15ULL;
    uint64_t z = x;
    z = (z ^ (z >> 30)) * 0xbf58476d1ce4e5b9ULL;
    z = (z ^ (z >> 27)) * 0x94d049bb133111ebULL;
    word = z ^ (z >> 31);
  }
}

uint64_t Rng::next() {
  auto rotl = [](uint64_t x, int k) { return (x << k) | (x >> (64 - k)); };
  uint64_t result = rotl(s[1] * 5, 7) * 9;
  uint64_t t = s[1] << 17;
  s[2] ^= s[0];
  s[3] ^= s[1];
  s[1] ^= s[2];
  s[0] ^= s[3];
  s[2] ^= t;
  s[3] = rotl(s[3], 45);
  return result;
}

void Engine::note(const std::string &text) {
  std::ostringstream line;
  line << std::fixed << std::setprecision(1) << "[" << elapsed() << " s] " << text;
  log << line.str() << "\n";
  log.flush();
  std::cout << line.str() << "\n";
  std::cout.flush();
}

void Engine::phase_done(const std::string &name, std::chrono::steady_clock::time_point begin) {
  double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - begin).count();
  phases.push_back({name, seconds});
  std::ostringstream text;
  text << std::fixed << std::setprecision(1) << "phase " << name << ": " << seconds << " s";
  note(text.str());
}

double Engine::elapsed() const { return std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count(); }

void Engine::parallel_for(int count, const std::function<void(int, int)> &body) {
  int threads = std::max(1, std::min(options.threads, count));
  if (threads == 1) {
    for (int i = 0; i < count; ++i) body(i, 0);
    return;
  }
  std::atomic<int> next{0};
  std::vector<std::thread> pool;
  for (int t = 0; t < threads; ++t)
    pool.emplace_back([&, t]() {
      while (true) {
        int i = next.fetch_add(1);
        if (i >= count) break;
        body(i, t);
      }
    });
  for (auto &thread : pool) thread.join();
}

void Engine::set_capture_inputs(const Dag &dag, Values &values, const std::vector<Pattern> &set, int first, int count) const {
  int words = values.words;
  std::vector<int> pi_of_port(design.netlist.ports.size(), -1);
  for (size_t k = 0; k < design.pi_ports.size(); ++k) pi_of_port[design.pi_ports[k]] = int(k);
  for (size_t i = 0; i < dag.inputs.size(); ++i) {
    Rail *rail = values.at(dag.inputs[i]);
    int port = dag.input_port[i];
    if (port < 0 || pi_of_port[port] < 0) {
      set_all(rail, words, port < 0 ? 2 : capture_port_value[port]);
      continue;
    }
    int k = pi_of_port[port];
    set_all(rail, words, 2);
    for (int lane = 0; lane < count; ++lane) set_lane(rail, lane, set[first + lane].pi[k]);
  }
  for (size_t f = 0; f < dag.state_node.size(); ++f) {
    int n = dag.state_node[f];
    if (n < 0 || dag.nodes[n].kind != NodeKind::STATE) continue;
    Rail *rail = values.at(n);
    set_all(rail, words, 2);
    for (int lane = 0; lane < count; ++lane) set_lane(rail, lane, set[first + lane].state[f]);
  }
}

void Engine::simulate_block(const std::vector<Pattern> &set, int first, int count, const std::vector<int> &faults,
                            std::vector<int> &first_lane) {
  int words = (count + 63) / 64;
  Values good;
  good.resize(int(capture.nodes.size()), words);
  set_capture_inputs(capture, good, set, first, count);
  evaluate(capture, good);
  first_lane.assign(faults.size(), -1);
  int threads = std::max(1, options.threads);
  std::vector<std::unique_ptr<FaultSimulator>> simulators(threads);
  int chunk = 64;
  int chunks = int((faults.size() + chunk - 1) / chunk);
  parallel_for(chunks, [&](int index, int thread) {
    if (!simulators[thread]) simulators[thread] = std::make_unique<FaultSimulator>(capture, words);
    FaultSimulator &simulator = *simulators[thread];
    uint64_t detected[MAX_WORDS];
    for (int i = index * chunk; i < std::min(int(faults.size()), (index + 1) * chunk); ++i) {
      int fault = faults[i];
      if (!simulator.run(good, FaultSite{fault / 2, fault % 2}, detected)) continue;
      for (int w = 0; w < words; ++w) {
        uint64_t mask = detected[w];
        int valid = std::min(64, count - w * 64);
        if (valid < 64) mask &= (1ULL << valid) - 1;
        if (mask) {
          first_lane[i] = w * 64 + __builtin_ctzll(mask);
          break;
        }
      }
    }
  });
}

void Engine::random_patterns() {
  auto begin = std::chrono::steady_clock::now();
  targets.clear();
  for (int fault = 0; fault < design.fault_count(); ++fault)
    if (design.representative[fault] == fault && fault_class[fault] == FaultClass::NONE && !shift_fault[fault]) targets.push_back(fault);
  std::vector<int> remaining = targets;
  Rng rng(options.seed);
  int reset_pi = -1;
  for (size_t k = 0; k < design.pi_ports.size(); ++k)
    if (design.netlist.ports[design.pi_ports[k]].name == design.settings.reset_input) reset_pi = int(k);
  int total_detected = 0;
  int weak_blocks = 0;
  for (int block = 0; block < options.random_max_blocks && !remaining.empty(); ++block) {
    std::vector<Pattern> set(LANES);
    for (auto &pattern : set) {
      pattern.pi.resize(design.pi_ports.size());
      pattern.state.resize(design.chained_flops.size());
      for (auto &bit : pattern.pi) bit = rng.next() & 1;
      if (reset_pi >= 0) pattern.pi[reset_pi] = (rng.next() % uint64_t(design.settings.reset_low_one_in)) == 0 ? 0 : 1;
      for (auto &bit : pattern.state) bit = rng.next() & 1;
    }
    random_generated += LANES;
    std::vector<int> first_lane;
    simulate_block(set, 0, LANES, remaining, first_lane);
    std::vector<int> credited(LANES, 0);
    for (size_t i = 0; i < remaining.size(); ++i)
      if (first_lane[i] >= 0) ++credited[first_lane[i]];
    std::vector<int> number(LANES, 0);
    for (int lane = 0; lane < LANES; ++lane)
      if (credited[lane]) {
        patterns.push_back(set[lane]);
        number[lane] = int(patterns.size());
      }
    std::vector<int> still;
    int gain = 0;
    for (size_t i = 0; i < remaining.size(); ++i) {
      int fault = remaining[i];
      if (first_lane[i] >= 0) {
        fault_class[fault] = FaultClass::DETECTED;
        fault_pattern[fault] = number[first_lane[i]];
        ++gain;
      } else {
        still.push_back(fault);
      }
    }
    remaining.swap(still);
    total_detected += gain;
    std::ostringstream text;
    text << std::fixed << std::setprecision(2) << "random block " << block + 1 << ": " << gain << " detected, " << remaining.size()
         << " left, " << patterns.size() << " patterns kept, coverage of targets "
         << 100.0 * total_detected / std::max<size_t>(1, targets.size()) << "%";
    note(text.str());
    if (gain < options.random_min_gain) {
      if (++weak_blocks >= 2) break;
    } else {
      weak_blocks = 0;
    }
  }
  random_kept = int(patterns.size());
  phase_done("random patterns", begin);
}

void Engine::compact_patterns() {
  auto begin = std::chrono::steady_clock::now();
  patterns_before_compaction = int(patterns.size());
  std::vector<int> detected;
  for (int fault : targets)
    if (fault_class[fault] == FaultClass::DETECTED) detected.push_back(fault);
  std::vector<char> keep(patterns.size(), 0);
  std::vector<int> remaining = detected;
  int total = int(patterns.size());
  for (int end = total; end > 0 && !remaining.empty(); end -= LANES) {
    int first = std::max(0, end - LANES);
    int count = end - first;
    // latest pattern in lane 0
    std::vector<Pattern> block(patterns.rbegin() + (total - end), patterns.rbegin() + (total - first));
    std::vector<int> first_lane;
    simulate_block(block, 0, count, remaining, first_lane);
    std::vector<int> still;
    for (size_t i = 0; i < remaining.size(); ++i) {
      if (first_lane[i] >= 0) keep[end - 1 - first_lane[i]] = 1;
      else still.push_back(remaining[i]);
    }
    remaining.swap(still);
  }
  if (!remaining.empty()) note("warning: " + std::to_string(remaining.size()) + " detected faults not seen again in the reverse pass");
  std::vector<Pattern> kept;
  for (size_t p = 0; p < patterns.size(); ++p)
    if (keep[p]) kept.push_back(patterns[p]);
  // a reset in the first capture gives every flop that shifting cannot reach a known state early on
  int reset_pi = -1;
  for (size_t k = 0; k < design.pi_ports.size(); ++k)
    if (design.netlist.ports[design.pi_ports[k]].name == design.settings.reset_input) reset_pi = int(k);
  if (reset_pi >= 0)
    for (size_t p = 0; p < kept.size(); ++p)
      if (kept[p].pi[reset_pi] == 0) {
        std::rotate(kept.begin(), kept.begin() + p, kept.begin() + p + 1);
        break;
      }
  patterns.swap(kept);
  note("reverse-order pass: " + std::to_string(patterns_before_compaction) + " patterns, " + std::to_string(patterns.size()) + " kept");
  phase_done("compaction", begin);
}

void Engine::final_simulation() {
  auto begin = std::chrono::steady_clock::now();
  std::vector<int> remaining;
  for (int fault : targets)
    if (fault_class[fault] == FaultClass::DETECTED || fault_class[fault] == FaultClass::NONE ||
        (fault_class[fault] == FaultClass::UNDETECTED)) {
      remaining.push_back(fault);
    }
  std::vector<char> was_detected(design.fault_count(), 0);
  for (int fault : remaining) {
    was_detected[fault] = fault_class[fault] == FaultClass::DETECTED;
    fault_pattern[fault] = 0;
  }
  for (int first = 0; first < int(patterns.size()) && !remaining.empty(); first += LANES) {
    int count = std::min(LANES, int(patterns.size()) - first);
    std::vector<int> first_lane;
    simulate_block(patterns, first, count, remaining, first_lane);
    std::vector<int> still;
    for (size_t i = 0; i < remaining.size(); ++i) {
      int fault = remaining[i];
      if (first_lane[i] >= 0) {
        fault_class[fault] = FaultClass::DETECTED;
        fault_cause[fault] = Cause::NONE;
        fault_pattern[fault] = first + first_lane[i] + first_capture_pattern();
      } else {
        still.push_back(fault);
      }
    }
    remaining.swap(still);
  }
  int lost = 0;
  for (int fault : remaining)
    if (was_detected[fault]) {
      ++lost;
      fault_class[fault] = FaultClass::UNDETECTED;
      fault_cause[fault] = Cause::ABORTED;
    }
  if (lost) note("warning: " + std::to_string(lost) + " faults lost their detection in the final pass");
  phase_done("final fault simulation", begin);
}

void Engine::capture_response(const Pattern &pattern, std::vector<uint8_t> &outputs, std::vector<uint8_t> &captured) const {
  Values good;
  good.resize(int(capture.nodes.size()), 1);
  std::vector<Pattern> one{pattern};
  set_capture_inputs(capture, good, one, 0, 1);
  evaluate(capture, good);
  outputs.assign(design.po_ports.size(), 2);
  captured.assign(design.chained_flops.size(), 2);
  for (auto &observation : capture.observations) {
    if (observation.kind == ObserveKind::OUTPUT) outputs[observation.index] = uint8_t(lane_value(good.at(observation.node), 0));
    if (observation.kind == ObserveKind::FLOP) captured[observation.index] = uint8_t(lane_value(good.at(observation.node), 0));
  }
}

void Engine::all_responses(std::vector<std::vector<uint8_t>> &outputs, std::vector<std::vector<uint8_t>> &captured) const {
  int total = int(patterns.size());
  outputs.assign(total, std::vector<uint8_t>(design.po_ports.size(), 2));
  captured.assign(total, std::vector<uint8_t>(design.chained_flops.size(), 2));
  for (int first = 0; first < total; first += LANES) {
    int count = std::min(LANES, total - first);
    Values good;
    good.resize(int(capture.nodes.size()), (count + 63) / 64);
    set_capture_inputs(capture, good, patterns, first, count);
    evaluate(capture, good);
    for (auto &observation : capture.observations) {
      const Rail *rail = good.at(observation.node);
      for (int lane = 0; lane < count; ++lane) {
        if (observation.kind == ObserveKind::OUTPUT) outputs[first + lane][observation.index] = uint8_t(lane_value(rail, lane));
        if (observation.kind == ObserveKind::FLOP) captured[first + lane][observation.index] = uint8_t(lane_value(rail, lane));
      }
    }
  }
}

long long Engine::shift_cycles() const {
  if (design.chains.empty()) return 0;
  return (long long)(stil_pattern_count() + 1) * design.max_length;
}

long long Engine::vector_count() const {
  if (design.chains.empty()) return 2 + (long long)patterns.size() * 4;
  long long load = design.max_length + 1;
  return 2 + (long long)patterns.size() * (load + 4) + 2 * load;
}

// the chain test shifts 0011 repeated into every chain, first bit first, and unloads it with no
// capture in between, so its expected unload is the state that it loads
void Engine::make_flush() {
  flush.pi.assign(design.pi_ports.size(), 0);
  flush.state.assign(design.chained_flops.size(), 0);
  int length = design.max_length;
  for (auto &chain : design.chains)
    for (int position = 1; position <= chain.length; ++position) {
      int bit = length - position;
      flush.state[chain.flops[position - 1]] = uint8_t(((bit >> 1) & 1) ^ chain.load_parity[position - 1]);
    }
}

// serial re-simulation of the whole model with the fault in place, against the event-driven one
int Engine::check_fault_simulation(int samples) {
  int total = std::min(LANES, int(patterns.size()));
  if (total == 0 || targets.empty()) return 0;
  int words = (total + 63) / 64;
  Values good;
  good.resize(int(capture.nodes.size()), words);
  set_capture_inputs(capture, good, patterns, 0, total);
  evaluate(capture, good);
  FaultSimulator simulator(capture, words);
  Rng rng(options.seed + 7);
  int mismatches = 0;
  for (int s = 0; s < samples; ++s) {
    int fault = targets[rng.next() % targets.size()];
    int pin = fault / 2;
    int stuck = fault % 2;
    uint64_t fast[MAX_WORDS];
    simulator.run(good, FaultSite{pin, stuck}, fast);
    Values faulty = good;
    std::vector<char> forced(capture.nodes.size(), 0);
    for (int k = capture.stem_begin[pin]; k < capture.stem_begin[pin + 1]; ++k) forced[capture.stems[k]] = 1;
    std::vector<uint8_t> mask(capture.nodes.size(), 0);
    for (int k = capture.branch_begin[pin]; k < capture.branch_begin[pin + 1]; ++k)
      mask[capture.branches[k].node] |= uint8_t(1u << capture.branches[k].input);
    Rail stuck_rail[MAX_WORDS];
    set_all(stuck_rail, words, stuck);
    for (size_t n = 0; n < capture.nodes.size(); ++n) {
      if (forced[n]) {
        set_all(faulty.at(int(n)), words, stuck);
        continue;
      }
      const Node &node = capture.nodes[n];
      if (node.kind != NodeKind::GATE) continue;
      const Rail *in[8];
      const int *sources = capture.fanin_of(int(n));
      for (int k = 0; k < node.fanin_count; ++k) in[k] = (mask[n] >> k & 1) ? stuck_rail : faulty.at(sources[k]);
      eval_func(capture.funcs[node.func], in, words, faulty.at(int(n)));
    }
    uint64_t slow[MAX_WORDS] = {0, 0, 0, 0};
    for (auto &observation : capture.observations) {
      const Rail *g = good.at(observation.node);
      const Rail *f = faulty.at(observation.node);
      for (int w = 0; w < words; ++w) slow[w] |= (g[w].one & f[w].zero) | (g[w].zero & f[w].one);
    }
    for (int w = 0; w < words; ++w)
      if (slow[w] != fast[w]) {
        ++mismatches;
        note("fault simulation mismatch on " + design.fault_name(fault));
        break;
      }
  }
  note("fault simulation check: " + std::to_string(samples) + " faults, " + std::to_string(mismatches) + " mismatches");
  return mismatches;
}
