#include <filesystem>
#include <iomanip>
#include <iostream>
#include <sstream>

#include "engine.h"

namespace {

void usage() {
  std::cerr << "usage: atpg --settings FILE --netlist FILE --out DIR [--liberty FILE]... [--chains FILE]...\n"
               "            [--seed N] [--threads N] [--sat-conflicts N] [--time-limit S] [--random-min-gain N]\n"
               "            [--random-max-blocks N] [--shift-patterns N] [--sat-batch N] [--show-capture]\n"
               "            [--scan-enable-window EARLIEST LATEST]\n";
}

}  // namespace

bool Engine::run(std::string &error) {
  start = std::chrono::steady_clock::now();
  std::filesystem::create_directories(options.out);
  log.open(options.out + "/atpg.log");
  note("command: " + options.command_line);

  auto begin = start;
  if (!design.settings.read(options.settings, error)) return false;
  for (auto &path : options.liberty) design.settings.liberty.push_back(path);
  for (auto &path : options.chains) design.settings.chain_files.push_back(path);
  if (!design.load(options.netlist, error)) return false;
  int logic_cells = 0;
  for (size_t c = 0; c < design.netlist.instances.size(); ++c) {
    const CellType *type = design.type_of(int(c));
    if (type && type->has_faults && type->kind != CellKind::IGNORED && type->kind != CellKind::BLACK_BOX) ++logic_cells;
  }
  int collapsed = 0;
  for (int f = 0; f < design.fault_count(); ++f)
    if (design.representative[f] == f) ++collapsed;
  note("netlist: " + std::to_string(design.netlist.instances.size()) + " instances, " + std::to_string(logic_cells) +
       " cells with faults, " + std::to_string(design.chained_flops.size()) + " chained flops in " + std::to_string(design.chains.size()) +
       " chains");
  note("faults: " + std::to_string(design.fault_count()) + " uncollapsed, " + std::to_string(collapsed) + " collapsed");
  phase_done("read", begin);

  begin = std::chrono::steady_clock::now();
  DagOptions capture_options;
  if (!build_dag(design, capture_options, capture, error)) return false;
  DagOptions macro_options;
  macro_options.macro_free = true;
  if (!build_dag(design, macro_options, macro_free, error)) return false;
  DagOptions cut_options;
  cut_options.capture = false;
  if (!build_dag(design, cut_options, cut, error)) return false;
  DagOptions held_options;
  held_options.capture = false;
  held_options.held_reset = true;
  if (!build_dag(design, held_options, held, error)) return false;
  note("capture model: " + std::to_string(capture.nodes.size()) + " nodes, " + std::to_string(capture.max_level) + " levels, " +
       std::to_string(capture.observations.size()) + " observed");
  phase_done("models", begin);

  capture_port_value.assign(design.netlist.ports.size(), 2);
  for (size_t p = 0; p < design.netlist.ports.size(); ++p) {
    const std::string &name = design.netlist.ports[p].name;
    auto shift = design.settings.shift_values.find(name);
    if (shift != design.settings.shift_values.end()) capture_port_value[p] = shift->second;
    if (design.port_constant[p] >= 0) capture_port_value[p] = design.port_constant[p];
    if (int(p) == design.scan_enable_port || int(p) == design.clock_port) capture_port_value[p] = 0;
    for (auto &chain : design.chains)
      if (chain.scan_in == name) capture_port_value[p] = 0;
  }

  if (!check_chains(error)) return false;
  if (!design.chains.empty()) make_flush();

  if (show_capture) {
    Rng rng(options.seed);
    Pattern pattern;
    pattern.pi.resize(design.pi_ports.size());
    pattern.state.resize(design.chained_flops.size());
    for (auto &bit : pattern.pi) bit = rng.next() & 1;
    for (auto &bit : pattern.state) bit = rng.next() & 1;
    std::vector<uint8_t> outputs;
    std::vector<uint8_t> captured;
    capture_response(pattern, outputs, captured);
    std::ostringstream text;
    text << "capture of a random pattern: inputs ";
    for (auto bit : pattern.pi) text << int(bit);
    text << ", outputs ";
    for (auto bit : outputs) text << "01X"[bit];
    int known = 0;
    int unknown = 0;
    int changed = 0;
    for (size_t f = 0; f < captured.size(); ++f) {
      if (captured[f] == 2) ++unknown;
      else ++known;
      if (captured[f] != 2 && captured[f] != pattern.state[f]) ++changed;
    }
    text << ", captured " << known << " known (" << changed << " changed), " << unknown << " unknown";
    note(text.str());
    for (size_t c = 0; c < design.chains.size(); ++c) {
      std::string loaded;
      std::string response;
      for (int p = 0; p < std::min(64, design.chains[c].length); ++p) {
        int flop = design.chains[c].flops[p];
        loaded += "01X"[pattern.state[flop]];
        response += "01X"[captured[flop]];
      }
      note("chain " + design.chains[c].name + " first 64 loaded  " + loaded);
      note("chain " + design.chains[c].name + " first 64 captured " + response);
    }
  }

  if (!debug_name.empty() && !debug_shift) {
    debug_fault(debug_name);
    return true;
  }
  classify_static();
  mark_shift_faults();
  random_patterns();
  if (check_samples > 0 && check_fault_simulation(check_samples) > 0) {
    error = "the fault simulator disagrees with serial simulation";
    return false;
  }
  deterministic_patterns();
  compact_patterns();
  final_simulation();
  shift_simulation();

  begin = std::chrono::steady_clock::now();
  if (!write_stil(options.out + "/patterns.stil", error)) return false;
  if (!write_faults(options.out + "/faults.txt", error)) return false;
  if (!write_coverage(options.out + "/coverage.rpt", error)) return false;
  phase_done("outputs", begin);
  note("done");
  return true;
}

int main(int argc, char **argv) {
  Engine engine;
  Options &options = engine.options;
  std::ostringstream command;
  command << "atpg";
  for (int i = 1; i < argc; ++i) command << " " << argv[i];
  options.command_line = command.str();
  for (int i = 1; i < argc; ++i) {
    std::string arg = argv[i];
    auto value = [&]() -> std::string {
      if (i + 1 >= argc) {
        std::cerr << "atpg: " << arg << " needs a value\n";
        std::exit(2);
      }
      return argv[++i];
    };
    if (arg == "--settings") options.settings = value();
    else if (arg == "--netlist") options.netlist = value();
    else if (arg == "--out") options.out = value();
    else if (arg == "--liberty") options.liberty.push_back(value());
    else if (arg == "--chains") options.chains.push_back(value());
    else if (arg == "--seed") options.seed = std::stoull(value());
    else if (arg == "--threads") options.threads = std::stoi(value());
    else if (arg == "--sat-conflicts") options.sat_conflicts = std::stoi(value());
    else if (arg == "--time-limit") options.time_limit = std::stoi(value());
    else if (arg == "--random-min-gain") options.random_min_gain = std::stoi(value());
    else if (arg == "--random-max-blocks") options.random_max_blocks = std::stoi(value());
    else if (arg == "--shift-patterns") options.shift_patterns = std::stoi(value());
    else if (arg == "--sat-batch") options.sat_batch = std::stoi(value());
    else if (arg == "--scan-enable-window") {
      options.scan_enable_earliest = std::stoi(value());
      options.scan_enable_latest = std::stoi(value());
    }
    else if (arg == "--show-capture") engine.show_capture = true;
    else if (arg == "--debug-fault") engine.debug_name = value();
    else if (arg == "--debug-shift") {
      engine.debug_name = value();
      engine.debug_shift = true;
    }
    else if (arg == "--check-fault-sim") engine.check_samples = std::stoi(value());
    else {
      usage();
      return 2;
    }
  }
  if (options.settings.empty() || options.netlist.empty() || options.out.empty() || options.threads < 1) {
    usage();
    return 2;
  }
  std::string error;
  if (!engine.run(error)) {
    std::cerr << "atpg: error: " << error << "\n";
    if (engine.log.is_open()) engine.log << "error: " << error << "\n";
    return 1;
  }
  return 0;
}
