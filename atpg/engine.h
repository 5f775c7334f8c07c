#pragma once

#include <chrono>
#include <cstdint>
#include <fstream>
#include <functional>
#include <string>
#include <vector>

#include "model.h"
#include "sim.h"

enum class FaultClass : uint8_t { NONE, DETECTED, UNTESTABLE, UNDETECTED };
// POWER_UP is the part of ABORTED that the shift model sees only from a known power-up state;
// CHAIN_TEST marks a detection that the chain test gives for every value of the flops that the fault stops
enum class Cause : uint8_t { NONE, TIED, UNUSED, REDUNDANT, MACRO, UNKNOWN, ABORTED, POWER_UP, CHAIN_TEST };

struct Options {
  std::string settings;
  std::string netlist;
  std::string out;
  std::vector<std::string> liberty;
  std::vector<std::string> chains;
  uint64_t seed = 1;
  int threads = 4;
  int sat_conflicts = 2000;
  int time_limit = 3600;          // seconds for the whole run
  int random_min_gain = 16;       // faults per block of 256 random patterns
  int random_max_blocks = 80;
  int shift_patterns = 128;       // patterns simulated in the shift model at most
  int sat_batch = 256;
  // the window in which the constraints time scan enable, in ns after the clock's rising edge, where they do
  int scan_enable_earliest = -1;
  int scan_enable_latest = -1;
  std::string command_line;
};

// a pattern: the primary inputs of the capture, in _pi order, and the chained flop states;
// 0, 1, or 2 for a bit that is not yet set
struct Pattern {
  std::vector<uint8_t> pi;
  std::vector<uint8_t> state;
};

struct Rng {
  uint64_t s[4];
  explicit Rng(uint64_t seed);
  uint64_t next();
};

class Engine {
 public:
  Options options;
  bool show_capture = false;
  int check_samples = 0;
  Design design;
  Dag capture;       // capture model with unknown macros
  Dag cut;           // every sequential element cut, for proofs of redundancy
  Dag held;          // cut, with flops held by a constant clear, for the tied analysis
  Dag macro_free;    // capture model with free macro outputs and observed macro inputs

  std::vector<FaultClass> fault_class;   // per fault (representatives carry the result)
  std::vector<Cause> fault_cause;
  std::vector<int> fault_pattern;        // 1-based, 0 if none
  std::vector<char> shift_fault;         // decided by the shift simulation
  std::vector<int> targets;              // representatives to detect in the capture model
  std::vector<int> capture_port_value;   // per port, in capture outside _pi: 0, 1 or 2

  // the capture patterns; with chains, the STIL's pattern 1 is the chain test (flush) and
  // patterns[n] is pattern n + 2
  std::vector<Pattern> patterns;
  Pattern flush;
  int random_kept = 0;
  int random_generated = 0;
  int deterministic_generated = 0;
  int patterns_before_compaction = 0;
  int sat_calls = 0;
  int sat_aborts = 0;
  int shift_simulated = 0;
  int shift_detected = 0;
  int shift_undetected = 0;
  int shift_power_up = 0;
  int chain_test_stops = 0;
  int chain_test_credited = 0;
  int good_machine_checked = 0;
  int good_machine_mismatches = 0;

  std::ofstream log;
  std::chrono::steady_clock::time_point start;
  std::vector<std::pair<std::string, double>> phases;

  bool run(std::string &error);

  // routines shared by the phases
  void note(const std::string &text);
  void phase_done(const std::string &name, std::chrono::steady_clock::time_point begin);
  double elapsed() const;
  void parallel_for(int count, const std::function<void(int, int)> &body);  // (index, thread)

  void set_capture_inputs(const Dag &dag, Values &values, const std::vector<Pattern> &set, int first, int count) const;
  bool check_chains(std::string &error);
  void classify_static();
  void mark_shift_faults();
  void random_patterns();
  void deterministic_patterns();
  void compact_patterns();
  void final_simulation();
  void shift_simulation();
  int check_fault_simulation(int samples);
  void debug_fault(const std::string &name);
  std::string debug_name;
  bool debug_shift = false;
  // fault simulation of a pattern block against faults; detected[i] gets the first lane or -1
  void simulate_block(const std::vector<Pattern> &set, int first, int count, const std::vector<int> &faults,
                      std::vector<int> &first_lane);
  void capture_response(const Pattern &pattern, std::vector<uint8_t> &outputs, std::vector<uint8_t> &captured) const;
  void all_responses(std::vector<std::vector<uint8_t>> &outputs, std::vector<std::vector<uint8_t>> &captured) const;

  bool write_stil(const std::string &path, std::string &error);
  bool write_faults(const std::string &path, std::string &error);
  bool write_coverage(const std::string &path, std::string &error);
  void write_macro_inputs(std::ostream &out) const;

  long long shift_cycles() const;
  long long vector_count() const;
  int first_capture_pattern() const { return design.chains.empty() ? 1 : 2; }
  int stil_pattern_count() const { return int(patterns.size()) + first_capture_pattern() - 1; }
  void make_flush();

 private:
  std::vector<std::vector<uint8_t>> response_outputs_;
  std::vector<std::vector<uint8_t>> response_captured_;
  friend class ShiftSimulator;
};

// observability of each node to the given observation nodes, blocked where the node's effect on
// every reader is masked by the known values of the other inputs
void observability(const Dag &dag, const Values &values, const std::vector<char> &observed, std::vector<char> &stem_ok,
                   std::vector<char> &branch_ok_node);
bool slot_blocked(const Dag &dag, const Values &values, int node, const std::vector<int> &slots);
