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
  case Cause::NONE: break;
  }
  return "-";
}

std::string quoted(const std::string &name) { return "\"" + name + "\""; }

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
        << fault % 2 << " " << class_name(value) << " " << (value == FaultClass::DETECTED ? "-" : cause_name(cause)) << " "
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
  out << "good machine        " << std::setw(10) << good_machine_checked << " patterns compared with the expected data, "
      << good_machine_mismatches << " mismatches\n\n";

  auto table = [&](const std::map<std::string, Counts> &units, const char *title) {
    out << title << "\n\n";
    out << std::left << std::setw(14) << "unit" << std::right << std::setw(9) << "faults" << std::setw(9) << "detected" << std::setw(9)
        << "untest" << std::setw(9) << "undet";
    for (const char *cause : causes) out << std::setw(10) << cause;
    out << std::setw(9) << "test%" << std::setw(9) << "fault%" << "\n";
    for (auto &entry : units) {
      const Counts &counts = entry.second;
      out << std::left << std::setw(14) << entry.first << std::right << std::setw(9) << counts.all << std::setw(9) << counts.detected
          << std::setw(9) << counts.untestable << std::setw(9) << counts.undetected;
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

  out << "Phases\n\n";
  for (auto &phase : phases) out << std::left << std::setw(26) << phase.first << std::right << std::setw(10) << std::setprecision(1) << phase.second << " s\n";
  if (!out) {
    error = "write failed on " + path;
    return false;
  }
  return true;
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
    if (!netlist.ports[p].output && int(p) != design.clock_port) data_inputs.push_back(netlist.ports[p].name);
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
  out << "  Ann {* " << patterns.size() << " patterns, seed " << options.seed << " *}\n";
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
  for (size_t n = 0; n <= patterns.size(); ++n) {
    const Pattern *pattern = n < patterns.size() ? &patterns[n] : nullptr;
    const std::vector<uint8_t> *previous = n > 0 ? &captured_of[n - 1] : nullptr;
    if (scan) {
      out << "  \"" << (pattern ? "pattern " + std::to_string(n + 1) : std::string("unload")) << "\": Call \"load_unload\" {\n";
      for (auto &chain : design.chains) out << "    " << quoted(chain.scan_in) << " = " << load_string(chain, pattern) << ";\n";
      for (auto &chain : design.chains) out << "    " << quoted(chain.scan_out) << " = " << unload_string(chain, previous) << ";\n";
      out << "  }\n";
    }
    if (!pattern) break;
    std::string pi;
    for (auto bit : pattern->pi) pi += char('0' + bit);
    std::string po;
    for (auto bit : outputs_of[n]) po += "LHX"[bit];
    out << "  " << (scan ? "" : "\"pattern " + std::to_string(n + 1) + "\": ") << "Call \"capture\" { \"_pi\" = " << pi << "; \"_po\" = " << po
        << "; }\n";
  }
  out << "}\n";
  if (!out) {
    error = "write failed on " + path;
    return false;
  }
  return true;
}
