#include <algorithm>
#include <cstdio>
#include <fstream>
#include <iomanip>
#include <map>
#include <sstream>

#include "engine.h"

namespace {

const char *class_name(FaultClass value) {
  switch (value) {
  case FaultClass::DETECTED: return "detected";
  case FaultClass::UNTESTABLE: return "untestable";
  case FaultClass::UNDETECTED: return "undetected";
  case FaultClass::NONE: break;
  }
  return "undetected";
}

const char *cause_name(Cause value) {
  switch (value) {
  case Cause::TIED: return "tied";
  case Cause::UNUSED: return "unused";
  case Cause::REDUNDANT: return "redundant";
  case Cause::MACRO: return "macro";
  case Cause::UNKNOWN: return "unknown";
  case Cause::ABORTED: return "aborted";
  case Cause::POWER_UP: return "power-up";
  case Cause::CHAIN_TEST: return "chain-test";
  case Cause::NONE: break;
  }
  return "-";
}

std::string quoted(const std::string &name) { return "\"" + name + "\""; }

std::string cell_kind(const CellType &type) {
  const std::string &name = type.name;
  auto has = [&](const char *part) { return name.find(part) != std::string::npos; };
  switch (type.kind) {
  case CellKind::FLOP: return "flop";
  case CellKind::LATCH: return "latch";
  case CellKind::CLOCK_GATE: return "clock gate";
  case CellKind::BLACK_BOX: return "macro";
  default: break;
  }
  if (has("IOPad")) return "pad";
  if (has("tiehi") || has("tielo")) return "tie cell";
  if (has("dlygate")) return "delay cell";
  if (has("_buf_")) return "buffer";
  if (has("_inv_")) return "inverter";
  return "logic gate";
}

// an AND of two or more inputs of either polarity (and2, nor2b, nor2 ...), or its complement
bool and_type(const CellType &type, int output, bool inverted) {
  std::vector<int> inputs;
  for (size_t p = 0; p < type.pins.size(); ++p)
    if (type.pins[p].dir == PinDir::INPUT) inputs.push_back(int(p));
  int count = int(inputs.size());
  if (count < 2 || count > 8) return false;
  unsigned all_ones = (1u << count) - 1;
  unsigned fixed_one = all_ones;
  unsigned fixed_zero = all_ones;
  int on = 0;
  for (unsigned m = 0; m <= all_ones; ++m) {
    std::vector<bool> values(type.pins.size() + 2, false);
    for (int k = 0; k < count; ++k) values[inputs[k]] = m >> k & 1;
    if (type.pins[output].function.eval(values) == inverted) continue;
    ++on;
    fixed_one &= m;
    fixed_zero &= ~m;
  }
  int fixed = __builtin_popcount(fixed_one | fixed_zero);
  return fixed >= 2 && on == 1 << (count - fixed);
}

bool ends_with(const std::string &text, const std::string &end) {
  return text.size() >= end.size() && text.compare(text.size() - end.size(), end.size(), end) == 0;
}

}  // namespace

bool Engine::write_faults(const std::string &path, std::string &error) {
  std::ofstream out(path);
  if (!out) {
    error = "cannot write " + path;
    return false;
  }
  out << "# instance pin stuck class cause pattern unit representative\n";
  for (int fault = 0; fault < design.fault_count(); ++fault) {
    int rep = design.representative[fault];
    const FaultPin &pin = design.fault_pins[fault / 2];
    FaultClass value = fault_class[rep];
    Cause cause = fault_cause[rep];
    out << design.netlist.instances[pin.cell].name << " " << design.library.cells[design.cell_type[pin.cell]].pins[pin.pin].name << " "
        << fault % 2 << " " << class_name(value) << " "
        << (value == FaultClass::DETECTED && cause != Cause::CHAIN_TEST ? "-" : cause_name(cause)) << " "
        << (value == FaultClass::DETECTED ? fault_pattern[rep] : 0) << " " << design.unit_of(pin.cell) << " " << design.fault_name(rep)
        << "\n";
  }
  if (!out) {
    error = "write failed on " + path;
    return false;
  }
  return true;
}

bool Engine::write_coverage(const std::string &path, std::string &error) {
  std::ofstream out(path);
  if (!out) {
    error = "cannot write " + path;
    return false;
  }
  struct Counts {
    long long all = 0;
    long long detected = 0;
    long long chain_test = 0;
    long long untestable = 0;
    long long undetected = 0;
    std::map<std::string, long long> cause;
  };
  Counts total_full;
  Counts total_collapsed;
  std::map<std::string, Counts> unit_full;
  std::map<std::string, Counts> unit_collapsed;
  auto add = [&](Counts &counts, int rep) {
    ++counts.all;
    FaultClass value = fault_class[rep];
    if (value == FaultClass::DETECTED && fault_cause[rep] == Cause::CHAIN_TEST) ++counts.chain_test;
    if (value == FaultClass::DETECTED) ++counts.detected;
    else if (value == FaultClass::UNTESTABLE) ++counts.untestable;
    else ++counts.undetected;
    if (value != FaultClass::DETECTED) ++counts.cause[cause_name(fault_cause[rep])];
    // a fault that only a known power-up state shows was left at the shift model's limit, and is
    // counted with the aborted faults as well
    if (value == FaultClass::UNDETECTED && fault_cause[rep] == Cause::POWER_UP) ++counts.cause["aborted"];
  };
  for (int fault = 0; fault < design.fault_count(); ++fault) {
    int rep = design.representative[fault];
    std::string unit = design.unit_of(design.fault_pins[fault / 2].cell);
    add(total_full, rep);
    add(unit_full[unit], rep);
    if (rep == fault) {
      add(total_collapsed, rep);
      add(unit_collapsed[unit], rep);
    }
  }
  auto coverage = [](const Counts &counts, bool test) {
    double base = test ? double(counts.all - counts.untestable) : double(counts.all);
    return base > 0 ? 100.0 * counts.detected / base : 100.0;
  };
  out << std::fixed << std::setprecision(2);
  out << "Stuck-at coverage of " << design.netlist.module << "\n\n";
  out << "netlist            " << options.netlist << "\n";
  out << "seed               " << options.seed << "\n";
  out << "threads            " << options.threads << "\n";
  out << "SAT conflicts      " << options.sat_conflicts << " per call\n";
  out << "time limit         " << options.time_limit << " s\n";
  out << "random stop        fewer than " << options.random_min_gain << " new detections in two blocks of " << LANES
      << " patterns, at most " << options.random_max_blocks << " blocks\n";
  out << "shift model limit  " << options.shift_patterns << " patterns\n";
  out << "run time           " << std::setprecision(1) << elapsed() << " s\n\n" << std::setprecision(2);

  const char *causes[] = {"tied", "unused", "redundant", "macro", "unknown", "aborted", "power-up"};
  out << "Totals\n\n";
  out << "                      uncollapsed    collapsed\n";
  out << "faults              " << std::setw(13) << total_full.all << std::setw(13) << total_collapsed.all << "\n";
  out << "detected            " << std::setw(13) << total_full.detected << std::setw(13) << total_collapsed.detected << "\n";
  out << "  by the chain test " << std::setw(13) << total_full.chain_test << std::setw(13) << total_collapsed.chain_test << "\n";
  out << "untestable          " << std::setw(13) << total_full.untestable << std::setw(13) << total_collapsed.untestable << "\n";
  for (const char *cause : {"tied", "unused", "redundant"})
    out << "  " << std::left << std::setw(18) << cause << std::right << std::setw(13) << total_full.cause[cause] << std::setw(13)
        << total_collapsed.cause[cause] << "\n";
  out << "undetected          " << std::setw(13) << total_full.undetected << std::setw(13) << total_collapsed.undetected << "\n";
  for (const char *cause : {"macro", "unknown", "aborted", "power-up"})
    out << (std::string(cause) == "power-up" ? "    of which " : "  ") << std::left << std::setw(std::string(cause) == "power-up" ? 8 : 18)
        << cause << std::right << std::setw(13) << total_full.cause[cause] << std::setw(13) << total_collapsed.cause[cause] << "\n";
  out << "test coverage       " << std::setw(12) << coverage(total_full, true) << "%" << std::setw(12) << coverage(total_collapsed, true)
      << "%\n";
  out << "fault coverage      " << std::setw(12) << coverage(total_full, false) << "%" << std::setw(12)
      << coverage(total_collapsed, false) << "%\n\n";

  out << "Patterns\n\n";
  out << "random generated    " << std::setw(10) << random_generated << "\n";
  out << "random kept         " << std::setw(10) << random_kept << "\n";
  out << "deterministic       " << std::setw(10) << deterministic_generated << "\n";
  out << "before compaction   " << std::setw(10) << patterns_before_compaction << "\n";
  out << "after compaction    " << std::setw(10) << patterns.size() << "\n";
  out << "SAT calls           " << std::setw(10) << sat_calls << " (" << sat_aborts << " aborted)\n";
  out << "shift cycles        " << std::setw(10) << shift_cycles() << "\n";
  out << "vectors             " << std::setw(10) << vector_count() << "\n";
  out << "test time           " << std::setw(10) << std::setprecision(3) << vector_count() * design.settings.period_ns * 1e-6
      << " ms at " << std::setprecision(1) << 1000.0 / design.settings.period_ns << " MHz\n\n"
      << std::setprecision(2);

  out << "Shift model\n\n";
  out << "faults simulated    " << std::setw(10) << shift_simulated << " (collapsed)\n";
  out << "  detected          " << std::setw(10) << shift_detected << "\n";
  out << "  undetected        " << std::setw(10) << shift_undetected << "\n";
  out << "    of which power-up " << std::setw(6) << shift_power_up << " (aborted, seen only from a known power-up state)\n";
  out << "chain test          " << std::setw(10) << chain_test_stops << " faults stop flops, " << chain_test_credited
      << " detected for every value of the stopped flops\n";
  out << "good machine        " << std::setw(10) << good_machine_checked << " patterns compared with the expected data, "
      << good_machine_mismatches << " mismatches\n\n";

  auto table = [&](const std::map<std::string, Counts> &units, const char *title) {
    out << title << "\n\n";
    out << std::left << std::setw(14) << "unit" << std::right << std::setw(9) << "faults" << std::setw(9) << "detected" << std::setw(7)
        << "chain" << std::setw(9) << "untest" << std::setw(9) << "undet";
    for (const char *cause : causes) out << std::setw(10) << cause;
    out << std::setw(9) << "test%" << std::setw(9) << "fault%" << "\n";
    for (auto &entry : units) {
      const Counts &counts = entry.second;
      out << std::left << std::setw(14) << entry.first << std::right << std::setw(9) << counts.all << std::setw(9) << counts.detected
          << std::setw(7) << counts.chain_test << std::setw(9) << counts.untestable << std::setw(9) << counts.undetected;
      for (const char *cause : causes) {
        auto it = counts.cause.find(cause);
        out << std::setw(10) << (it == counts.cause.end() ? 0 : it->second);
      }
      out << std::setw(9) << coverage(counts, true) << std::setw(9) << coverage(counts, false) << "\n";
    }
    out << "\n";
  };
  table(unit_full, "Units, uncollapsed");
  table(unit_collapsed, "Units, collapsed");
  write_macro_inputs(out);

  out << "Phases\n\n";
  for (auto &phase : phases) out << std::left << std::setw(26) << phase.first << std::right << std::setw(10) << std::setprecision(1) << phase.second << " s\n";
  if (!out) {
    error = "write failed on " + path;
    return false;
  }
  return true;
}

// the macro class by cell kind, split into the cells in front of a macro input, whose output reaches
// one through logic alone, and the rest; then the AND gates whose output drives a macro enable through
// buffers and inverters alone, which test mode holds low behind the compaction taps
void Engine::write_macro_inputs(std::ostream &out) const {
  const Netlist &netlist = design.netlist;
  std::vector<char> in_front(netlist.instances.size(), 0);
  std::vector<int> work;
  for (size_t c = 0; c < netlist.instances.size(); ++c) {
    const CellType *type = design.type_of(int(c));
    if (!type || type->kind != CellKind::BLACK_BOX) continue;
    for (size_t p = 0; p < type->pins.size(); ++p)
      if (type->pins[p].dir == PinDir::INPUT && design.cell_pin_net[c][p] >= 0) work.push_back(design.cell_pin_net[c][p]);
  }
  std::vector<char> seen_net(netlist.net_names.size(), 0);
  while (!work.empty()) {
    int net = work.back();
    work.pop_back();
    if (seen_net[net]) continue;
    seen_net[net] = 1;
    int driver = design.net_driver_cell[net];
    if (driver < 0) continue;
    const CellType *type = design.type_of(driver);
    if (!type || type->kind == CellKind::BLACK_BOX || type->kind == CellKind::IGNORED) continue;
    in_front[driver] = 1;
    if (type->kind != CellKind::COMBINATIONAL) continue;
    for (size_t p = 0; p < type->pins.size(); ++p)
      if (type->pins[p].dir == PinDir::INPUT && design.cell_pin_net[driver][p] >= 0) work.push_back(design.cell_pin_net[driver][p]);
  }

  std::map<std::string, std::pair<long long, long long>> front;
  long long front_all[2] = {0, 0};
  long long elsewhere[2] = {0, 0};
  for (int fault = 0; fault < design.fault_count(); ++fault) {
    int rep = design.representative[fault];
    if (fault_class[rep] != FaultClass::UNDETECTED || fault_cause[rep] != Cause::MACRO) continue;
    int cell = design.fault_pins[fault / 2].cell;
    bool collapsed = rep == fault;
    if (!in_front[cell]) {
      ++elsewhere[0];
      elsewhere[1] += collapsed;
      continue;
    }
    auto &counts = front[cell_kind(*design.type_of(cell))];
    ++counts.first;
    counts.second += collapsed;
    ++front_all[0];
    front_all[1] += collapsed;
  }
  out << "Macro class by cell kind\n\n";
  out << "                      uncollapsed    collapsed\n";
  out << "in front of macros  " << std::setw(13) << front_all[0] << std::setw(13) << front_all[1] << "\n";
  for (auto &entry : front)
    out << "  " << std::left << std::setw(18) << entry.first << std::right << std::setw(13) << entry.second.first << std::setw(13)
        << entry.second.second << "\n";
  out << "elsewhere           " << std::setw(13) << elsewhere[0] << std::setw(13) << elsewhere[1] << "\n\n";

  // AND outputs on the macro enables
  std::map<int, std::vector<std::string>> and_pins;
  for (size_t c = 0; c < netlist.instances.size(); ++c) {
    const CellType *type = design.type_of(int(c));
    if (!type || type->kind != CellKind::BLACK_BOX) continue;
    for (size_t p = 0; p < type->pins.size(); ++p) {
      const std::string &pin = type->pins[p].name;
      if (type->pins[p].dir != PinDir::INPUT || !(ends_with(pin, "MEN") || ends_with(pin, "WEN") || ends_with(pin, "REN"))) continue;
      int net = design.cell_pin_net[c][p];
      bool inverted = false;
      for (int step = 0; step < 64 && net >= 0 && design.net_driver_cell[net] >= 0; ++step) {
        int driver = design.net_driver_cell[net];
        const CellType *source = design.type_of(driver);
        if (!source || source->kind != CellKind::COMBINATIONAL) break;
        std::string kind = cell_kind(*source);
        if (kind == "buffer" || kind == "delay cell" || kind == "inverter") {
          inverted ^= kind == "inverter";
          int next = -1;
          for (size_t q = 0; q < source->pins.size(); ++q)
            if (source->pins[q].dir == PinDir::INPUT) next = design.cell_pin_net[driver][q];
          net = next;
          continue;
        }
        int output = design.net_driver_pin[net];
        if (output >= 0 && and_type(*source, output, inverted))
          and_pins[driver].push_back(netlist.instances[c].name + "/" + pin);
        break;
      }
    }
  }
  out << "AND outputs on macro enables (and2, nor2b and the like, through buffers and inverters)\n\n";
  out << std::left << std::setw(60) << "fault" << std::setw(12) << "class" << std::setw(11) << "cause" << "macro pins\n";
  for (auto &entry : and_pins) {
    int cell = entry.first;
    const CellType *type = design.type_of(cell);
    for (size_t p = 0; p < type->pins.size(); ++p) {
      if (type->pins[p].dir != PinDir::OUTPUT || design.cell_first_fault_pin[cell] < 0) continue;
      int pin_index = -1;
      for (size_t i = design.cell_first_fault_pin[cell]; i < design.fault_pins.size() && design.fault_pins[i].cell == cell; ++i)
        if (design.fault_pins[i].pin == int(p)) pin_index = int(i);
      if (pin_index < 0) continue;
      for (int stuck = 0; stuck < 2; ++stuck) {
        int rep = design.representative[pin_index * 2 + stuck];
        std::string pins;
        for (auto &name : entry.second) pins += (pins.empty() ? "" : ", ") + name;
        out << std::left << std::setw(60) << netlist.instances[cell].name + "/" + type->pins[p].name + " stuck-at-" + std::to_string(stuck)
            << std::setw(12) << class_name(fault_class[rep])
            << std::setw(11) << (fault_class[rep] == FaultClass::DETECTED && fault_cause[rep] != Cause::CHAIN_TEST ? "-" : cause_name(fault_cause[rep]))
            << pins << "\n";
      }
    }
  }
  out << std::right << "\n";
}

bool Engine::write_stil(const std::string &path, std::string &error) {
  std::ofstream out(path);
  if (!out) {
    error = "cannot write " + path;
    return false;
  }
  const Netlist &netlist = design.netlist;
  bool scan = !design.chains.empty();
  std::vector<std::string> inputs;
  std::vector<std::string> outputs;
  for (auto &port : netlist.ports) (port.output ? outputs : inputs).push_back(port.name);
  std::vector<std::string> data_inputs;
  for (size_t p = 0; p < netlist.ports.size(); ++p)
    if (!netlist.ports[p].output && int(p) != design.clock_port && int(p) != design.scan_enable_port)
      data_inputs.push_back(netlist.ports[p].name);
  auto group = [&](const std::vector<std::string> &names) {
    std::string text = "'";
    for (size_t i = 0; i < names.size(); ++i) text += (i ? " + " : "") + quoted(names[i]);
    return text + "'";
  };
  std::vector<std::string> pi_names;
  for (int port : design.pi_ports) pi_names.push_back(netlist.ports[port].name);
  std::vector<std::string> po_names;
  for (int port : design.po_ports) po_names.push_back(netlist.ports[port].name);
  std::vector<std::string> si_names;
  std::vector<std::string> so_names;
  for (auto &chain : design.chains) {
    si_names.push_back(chain.scan_in);
    so_names.push_back(chain.scan_out);
  }

  out << "STIL 1.0;\n\n";
  out << "Header {\n";
  out << "  Title \"" << netlist.module << " stuck-at scan patterns\";\n";
  out << "  Source \"generated file, written by the project's ATPG engine: " << options.command_line << "\";\n";
  out << "  Ann {* " << stil_pattern_count() << " patterns" << (scan ? ", the first a chain test" : "") << ", seed " << options.seed
      << " *}\n";
  out << "}\n\n";

  out << "Signals {\n";
  for (auto &port : netlist.ports) {
    out << "  " << quoted(port.name) << (port.output ? " Out" : " In");
    bool scan_in = std::find(si_names.begin(), si_names.end(), port.name) != si_names.end();
    bool scan_out = std::find(so_names.begin(), so_names.end(), port.name) != so_names.end();
    if (scan_in) out << " { ScanIn; }";
    else if (scan_out) out << " { ScanOut; }";
    else out << ";";
    out << "\n";
  }
  out << "}\n\n";

  out << "SignalGroups {\n";
  out << "  \"all_in\" = " << group(inputs) << ";\n";
  out << "  \"all_out\" = " << group(outputs) << ";\n";
  out << "  \"data_in\" = " << group(data_inputs) << ";\n";
  out << "  \"_pi\" = " << group(pi_names) << ";\n";
  out << "  \"_po\" = " << group(po_names) << ";\n";
  if (scan) {
    out << "  \"_si\" = " << group(si_names) << ";\n";
    out << "  \"_so\" = " << group(so_names) << ";\n";
  }
  out << "}\n\n";

  int period = design.settings.period_ns;
  out << "Timing {\n  WaveformTable \"scan\" {\n    Period '" << period << "ns';\n    Waveforms {\n";
  if (design.clock_port >= 0)
    out << "      " << quoted(netlist.ports[design.clock_port].name) << " { 0 { '0ns' D; } P { '0ns' U; '" << period / 2 << "ns' D; } }\n";
  out << "      \"data_in\" { 01 { '5ns' D/U; } }\n";
  if (design.scan_enable_port >= 0) {
    const std::string &name = netlist.ports[design.scan_enable_port].name;
    std::string clock = design.clock_port >= 0 ? netlist.ports[design.clock_port].name : "the clock";
    out << "      Ann {* " << name << " changes 5 ns after the rising edge of " << clock << ", as the other inputs do";
    if (options.scan_enable_latest >= 0)
      out << ", inside the window of " << options.scan_enable_earliest << " to " << options.scan_enable_latest
          << " ns after that edge in which the constraints time it";
    out << " *}\n";
    out << "      " << quoted(name) << " { 01 { '5ns' D/U; } }\n";
  }
  out << "      \"all_out\" { LHX { '" << period - 5 << "ns' L/H/X; } }\n";
  out << "    }\n  }\n}\n\n";

  if (scan) {
    out << "ScanStructures {\n";
    for (auto &chain : design.chains) {
      out << "  ScanChain \"chain_" << chain.name << "\" {\n";
      out << "    ScanLength " << chain.length << ";\n";
      out << "    ScanIn " << quoted(chain.scan_in) << ";\n";
      out << "    ScanOut " << quoted(chain.scan_out) << ";\n";
      out << "    ScanCells";
      for (int p = 0; p < chain.length; ++p) {
        const std::string &name = netlist.instances[design.chained_flops[chain.flops[p]]].name;
        out << "\n      " << (chain.load_parity[p] ? "! " : "") << quoted(name);
      }
      out << ";\n  }\n";
    }
    out << "}\n\n";
  }

  out << "PatternBurst \"scan_burst\" {\n  PatList { \"scan_patterns\"; }\n}\n\n";
  out << "PatternExec {\n  PatternBurst \"scan_burst\";\n}\n\n";

  // constant and shift-time values, by signal
  auto held_values = [&](bool scan_enable) {
    std::string text;
    for (size_t p = 0; p < netlist.ports.size(); ++p) {
      const Port &port = netlist.ports[p];
      if (port.output || int(p) == design.clock_port) continue;
      if (std::find(si_names.begin(), si_names.end(), port.name) != si_names.end()) continue;
      int value = -1;
      if (design.port_constant[p] >= 0) value = design.port_constant[p];
      else if (int(p) == design.scan_enable_port) value = scan_enable ? 1 : 0;
      else {
        auto it = design.settings.shift_values.find(port.name);
        value = it == design.settings.shift_values.end() ? 0 : it->second;
      }
      text += " " + quoted(port.name) + " = " + std::to_string(value) + ";";
    }
    return text;
  };
  std::string clock = design.clock_port >= 0 ? quoted(netlist.ports[design.clock_port].name) : "";
  auto clock_is = [&](char wfc) { return clock.empty() ? std::string() : " " + clock + " = " + wfc + ";"; };
  auto outputs_x = [&](const std::vector<std::string> &names) {
    std::string text;
    for (auto &name : names) text += " " + quoted(name) + " = X;";
    return text;
  };
  std::vector<std::string> other_outputs;
  for (auto &name : outputs)
    if (std::find(so_names.begin(), so_names.end(), name) == so_names.end()) other_outputs.push_back(name);
  std::string pi_shift;
  for (int port : design.pi_ports) {
    auto it = design.settings.shift_values.find(netlist.ports[port].name);
    pi_shift += char('0' + (it == design.settings.shift_values.end() ? 0 : it->second));
  }
  std::string po_x(design.po_ports.size(), 'X');

  out << "Procedures {\n";
  if (scan) {
    out << "  \"load_unload\" {\n    W \"scan\";\n";
    out << "    V {" << clock_is('0') << held_values(true);
    for (auto &name : si_names) out << " " << quoted(name) << " = #;";
    for (auto &name : so_names) out << " " << quoted(name) << " = #;";
    out << outputs_x(other_outputs) << " }\n";
    out << "    Shift { V {" << clock_is('P');
    for (auto &name : si_names) out << " " << quoted(name) << " = #;";
    for (auto &name : so_names) out << " " << quoted(name) << " = #;";
    out << " } }\n";
    out << "    V {" << clock_is('P');
    for (auto &name : si_names) out << " " << quoted(name) << " = 0;";
    out << outputs_x(outputs) << " }\n";
    out << "  }\n";
  }
  out << "  \"capture\" {\n    W \"scan\";\n";
  std::string scan_enable_low = design.scan_enable_port >= 0 ? " " + quoted(netlist.ports[design.scan_enable_port].name) + " = 0;" : "";
  std::string scan_enable_high = design.scan_enable_port >= 0 ? " " + quoted(netlist.ports[design.scan_enable_port].name) + " = 1;" : "";
  out << "    V {" << clock_is('0') << scan_enable_low << " \"_pi\" = " << pi_shift << ";" << outputs_x(outputs) << " }\n";
  out << "    V {" << clock_is('0') << " \"_pi\" = " << std::string(design.pi_ports.size(), '#') << "; \"_po\" = "
      << std::string(design.po_ports.size(), '#') << "; }\n";
  out << "    V {" << clock_is('P') << " \"_po\" = " << po_x << "; }\n";
  out << "    V {" << clock_is('0') << scan_enable_high << " \"_pi\" = " << pi_shift << "; }\n";
  out << "  }\n}\n\n";

  out << "MacroDefs {\n  \"test_setup\" {\n    W \"scan\";\n";
  for (int v = 0; v < 2; ++v) {
    out << "    V {" << clock_is('0') << held_values(true);
    for (auto &name : si_names) out << " " << quoted(name) << " = 0;";
    out << outputs_x(outputs) << " }\n";
  }
  out << "  }\n}\n\n";

  std::vector<std::vector<uint8_t>> outputs_of;
  std::vector<std::vector<uint8_t>> captured_of;
  all_responses(outputs_of, captured_of);
  int length = design.max_length;
  auto load_string = [&](const Chain &chain, const Pattern *pattern) {
    std::string text(length, '0');
    if (!pattern) return text;
    for (int k = 1; k <= length; ++k) {
      int position = length + 1 - k;
      if (position > chain.length) continue;
      int flop = chain.flops[position - 1];
      int bit = pattern->state[flop];
      text[k - 1] = char('0' + (bit ^ chain.load_parity[position - 1]));
    }
    return text;
  };
  auto unload_string = [&](const Chain &chain, const std::vector<uint8_t> *captured) {
    std::string text(length, 'X');
    if (!captured) return text;
    for (int j = 1; j <= chain.length; ++j) {
      int position = chain.length + 1 - j;
      int bit = (*captured)[chain.flops[position - 1]];
      if (bit == 2) continue;
      text[j - 1] = (bit ^ chain.unload_parity[position - 1]) ? 'H' : 'L';
    }
    return text;
  };

  out << "Pattern \"scan_patterns\" {\n  W \"scan\";\n  \"test_setup\": Macro \"test_setup\";\n";
  if (scan) {
    out << "  \"pattern 1\": Call \"load_unload\" {\n";
    for (auto &chain : design.chains) out << "    " << quoted(chain.scan_in) << " = " << load_string(chain, &flush) << ";\n";
    for (auto &chain : design.chains) out << "    " << quoted(chain.scan_out) << " = " << unload_string(chain, nullptr) << ";\n";
    out << "  }\n";
  }
  for (size_t n = 0; n <= patterns.size(); ++n) {
    const Pattern *pattern = n < patterns.size() ? &patterns[n] : nullptr;
    const std::vector<uint8_t> *previous = n > 0 ? &captured_of[n - 1] : scan ? &flush.state : nullptr;
    int number = int(n) + first_capture_pattern();
    if (scan) {
      out << "  \"" << (pattern ? "pattern " + std::to_string(number) : std::string("unload")) << "\": Call \"load_unload\" {\n";
      for (auto &chain : design.chains) out << "    " << quoted(chain.scan_in) << " = " << load_string(chain, pattern) << ";\n";
      for (auto &chain : design.chains) out << "    " << quoted(chain.scan_out) << " = " << unload_string(chain, previous) << ";\n";
      out << "  }\n";
    }
    if (!pattern) break;
    std::string pi;
    for (auto bit : pattern->pi) pi += char('0' + bit);
    std::string po;
    for (auto bit : outputs_of[n]) po += "LHX"[bit];
    out << "  " << (scan ? "" : "\"pattern " + std::to_string(number) + "\": ") << "Call \"capture\" { \"_pi\" = " << pi << "; \"_po\" = " << po
        << "; }\n";
  }
  out << "}\n";
  if (!out) {
    error = "write failed on " + path;
    return false;
  }
  return true;
}
