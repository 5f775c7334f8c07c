#include <algorithm>
#include <cstdlib>
#include <fstream>
#include <numeric>
#include <sstream>
#include <unordered_map>

#include "model.h"

namespace {

bool glob_match(const std::string &pattern, const std::string &text) {
  size_t p = 0;
  size_t t = 0;
  size_t star = std::string::npos;
  size_t mark = 0;
  while (t < text.size()) {
    if (p < pattern.size() && (pattern[p] == text[t] || pattern[p] == '?')) {
      ++p;
      ++t;
    } else if (p < pattern.size() && pattern[p] == '*') {
      star = p++;
      mark = t;
    } else if (star != std::string::npos) {
      p = star + 1;
      t = ++mark;
    } else {
      return false;
    }
  }
  while (p < pattern.size() && pattern[p] == '*') ++p;
  return p == pattern.size();
}

std::string expand_environment(const std::string &text) {
  std::string out;
  for (size_t i = 0; i < text.size(); ++i) {
    if (text[i] == '$' && i + 1 < text.size() && text[i + 1] == '{') {
      size_t end = text.find('}', i);
      std::string name = text.substr(i + 2, end - i - 2);
      const char *value = std::getenv(name.c_str());
      out += value ? value : "";
      i = end;
    } else {
      out += text[i];
    }
  }
  return out;
}

int find_root(std::vector<int> &parent, int x) {
  while (parent[x] != x) {
    parent[x] = parent[parent[x]];
    x = parent[x];
  }
  return x;
}

}  // namespace

bool Settings::read(const std::string &path, std::string &error) {
  std::ifstream in(path);
  if (!in) {
    error = "cannot read settings " + path;
    return false;
  }
  std::string line;
  int number = 0;
  while (std::getline(in, line)) {
    ++number;
    size_t hash = line.find('#');
    if (hash != std::string::npos) line = line.substr(0, hash);
    std::istringstream words(line);
    std::string key;
    if (!(words >> key)) continue;
    std::vector<std::string> args;
    std::string word;
    while (words >> word) args.push_back(word);
    auto need = [&](size_t count) {
      if (args.size() < count) error = path + ":" + std::to_string(number) + ": " + key + " needs " + std::to_string(count) + " values";
      return args.size() >= count;
    };
    if (key == "top" && need(1)) {
      top = args[0];
    } else if (key == "liberty" && need(1)) {
      liberty.push_back(expand_environment(args[0]));
    } else if (key == "chain" && need(1)) {
      chain_files.push_back(expand_environment(args[0]));
    } else if (key == "constant" && need(2)) {
      constants[args[0]] = std::stoi(args[1]);
    } else if (key == "clock" && need(1)) {
      clock = args[0];
    } else if (key == "scan_enable" && need(1)) {
      scan_enable = args[0];
    } else if (key == "shift" && need(2)) {
      shift_values[args[0]] = std::stoi(args[1]);
    } else if (key == "reset" && need(2)) {
      reset_input = args[0];
      reset_low_one_in = std::stoi(args[1]);
    } else if (key == "pi") {
      pi_order.insert(pi_order.end(), args.begin(), args.end());
    } else if (key == "po") {
      po_order.insert(po_order.end(), args.begin(), args.end());
    } else if (key == "no_faults") {
      no_fault_cells.insert(no_fault_cells.end(), args.begin(), args.end());
    } else if (key == "fault_pins" && need(2)) {
      fault_pins[args[0]].insert(fault_pins[args[0]].end(), args.begin() + 1, args.end());
    } else if (key == "period" && need(1)) {
      period_ns = std::stoi(args[0]);
    } else if (error.empty()) {
      error = path + ":" + std::to_string(number) + ": unknown setting " + key;
    }
    if (!error.empty()) return false;
  }
  return true;
}

bool read_chain(const std::string &path, Chain &chain, std::string &error) {
  std::ifstream in(path);
  if (!in) {
    error = "cannot read chain " + path;
    return false;
  }
  std::string line;
  int number = 0;
  int flops = 0;
  while (std::getline(in, line)) {
    ++number;
    if (line.empty() || line[0] == '#') continue;
    std::istringstream words(line);
    std::string key;
    if (!(words >> key)) continue;
    std::string value;
    if (key == "chain") {
      words >> chain.name;
    } else if (key == "scan_in") {
      words >> chain.scan_in;
    } else if (key == "scan_out") {
      words >> chain.scan_out;
    } else if (key == "length") {
      words >> chain.length;
    } else if (key == "lockup_latches") {
      continue;
    } else if (key == "cell") {
      int position = 0;
      ChainElement element;
      words >> position >> element.instance;
      ++flops;
      if (position != flops) {
        error = path + ":" + std::to_string(number) + ": cell position " + std::to_string(position) + " out of order";
        return false;
      }
      chain.elements.push_back(element);
    } else if (key == "lockup") {
      ChainElement element;
      element.lockup = true;
      words >> element.instance;
      chain.elements.push_back(element);
    } else {
      error = path + ":" + std::to_string(number) + ": unknown line " + key;
      return false;
    }
  }
  if (chain.scan_in.empty() || chain.scan_out.empty() || flops == 0) {
    error = path + ": chain without scan_in, scan_out or cells";
    return false;
  }
  if (chain.length != 0 && chain.length != flops) {
    error = path + ": length " + std::to_string(chain.length) + " but " + std::to_string(flops) + " cells";
    return false;
  }
  chain.length = flops;
  return true;
}

bool Design::ignored_cell(int cell) const {
  const CellType *type = type_of(cell);
  return !type || type->kind == CellKind::IGNORED;
}

bool Design::load(const std::string &netlist_path, std::string &error) {
  for (auto &path : settings.liberty)
    if (!library.read(path, error)) return false;
  for (auto &cell : library.cells) {
    for (auto &pattern : settings.no_fault_cells)
      if (glob_match(pattern, cell.name)) cell.has_faults = false;
    auto pins = settings.fault_pins.find(cell.name);
    if (pins != settings.fault_pins.end()) cell.fault_pins = pins->second;
    if (cell.kind == CellKind::BLACK_BOX || cell.kind == CellKind::IGNORED) cell.has_faults = false;
  }
  if (!netlist.read(netlist_path, settings.top, error)) return false;

  // assign statements join nets
  int net_count = int(netlist.net_names.size());
  std::vector<int> parent(net_count);
  std::iota(parent.begin(), parent.end(), 0);
  for (auto &alias : netlist.aliases) {
    int a = find_root(parent, alias.first);
    int b = find_root(parent, alias.second);
    if (a != b) parent[a] = b;
  }
  for (auto &instance : netlist.instances)
    for (auto &connection : instance.connections) connection.net = find_root(parent, connection.net);
  for (auto &port : netlist.ports) port.net = find_root(parent, port.net);

  // cell types; bus pins of black boxes become pins of their own
  cell_type.assign(netlist.instances.size(), -1);
  for (size_t c = 0; c < netlist.instances.size(); ++c) {
    auto &instance = netlist.instances[c];
    int type = library.find(instance.type);
    if (type < 0) {
      bool ignored = false;
      for (auto &pattern : settings.no_fault_cells)
        if (glob_match(pattern, instance.type)) ignored = true;
      if (!ignored) {
        error = "cell " + instance.name + " has type " + instance.type + ", which no liberty file defines";
        return false;
      }
      continue;
    }
    cell_type[c] = type;
    CellType &cell = library.cells[type];
    if (cell.kind == CellKind::IGNORED) continue;
    for (auto &connection : instance.connections) {
      if (cell.pin_index(connection.pin) >= 0) continue;
      size_t bracket = connection.pin.find('[');
      std::string base = bracket == std::string::npos ? connection.pin : connection.pin.substr(0, bracket);
      auto bus = cell.bus_dirs.find(base);
      if (cell.kind != CellKind::BLACK_BOX || bus == cell.bus_dirs.end()) {
        error = "cell " + instance.name + " (" + instance.type + ") has no pin " + connection.pin;
        return false;
      }
      LibPin pin;
      pin.name = connection.pin;
      pin.dir = bus->second;
      cell.pins.push_back(pin);
    }
  }

  net_count = int(netlist.net_names.size());
  net_driver_cell.assign(net_count, -1);
  net_driver_pin.assign(net_count, -1);
  net_loads.assign(net_count, {});
  net_port_in.assign(net_count, -1);
  net_port_out.assign(net_count, -1);
  cell_pin_net.assign(netlist.instances.size(), {});
  for (size_t p = 0; p < netlist.ports.size(); ++p) {
    auto &port = netlist.ports[p];
    if (port.output) net_port_out[port.net] = int(p);
    else net_port_in[port.net] = int(p);
  }
  for (size_t c = 0; c < netlist.instances.size(); ++c) {
    if (ignored_cell(int(c))) continue;
    const CellType &type = library.cells[cell_type[c]];
    cell_pin_net[c].assign(type.pins.size(), -1);
    for (auto &connection : netlist.instances[c].connections) {
      int pin = type.pin_index(connection.pin);
      if (cell_pin_net[c][pin] >= 0) {
        error = "cell " + netlist.instances[c].name + " connects " + connection.pin + " twice";
        return false;
      }
      cell_pin_net[c][pin] = connection.net;
      if (type.pins[pin].dir == PinDir::OUTPUT) {
        if (net_driver_cell[connection.net] >= 0 || net_port_in[connection.net] >= 0) {
          error = "net " + netlist.net_names[connection.net] + " has more than one driver";
          return false;
        }
        net_driver_cell[connection.net] = int(c);
        net_driver_pin[connection.net] = pin;
      } else {
        net_loads[connection.net].push_back({int(c), pin});
      }
    }
  }

  // ports
  port_constant.assign(netlist.ports.size(), -1);
  auto port_by_name = [&](const std::string &name) {
    for (size_t p = 0; p < netlist.ports.size(); ++p)
      if (netlist.ports[p].name == name) return int(p);
    return -1;
  };
  for (auto &constant : settings.constants) {
    int port = port_by_name(constant.first);
    if (port < 0) {
      error = "constant input " + constant.first + " is not a port";
      return false;
    }
    port_constant[port] = constant.second;
  }
  if (!settings.clock.empty()) {
    clock_port = port_by_name(settings.clock);
    if (clock_port < 0) {
      error = "clock " + settings.clock + " is not a port";
      return false;
    }
  }
  if (!settings.scan_enable.empty()) {
    scan_enable_port = port_by_name(settings.scan_enable);
    if (scan_enable_port < 0) {
      error = "scan enable " + settings.scan_enable + " is not a port";
      return false;
    }
  }
  for (auto &entry : settings.shift_values)
    if (port_by_name(entry.first) < 0) {
      error = "shift value for " + entry.first + ", which is not a port";
      return false;
    }
  if (!settings.reset_input.empty() && port_by_name(settings.reset_input) < 0) {
    error = "reset " + settings.reset_input + " is not a port";
    return false;
  }

  // chains
  std::unordered_map<std::string, int> cell_by_name;
  for (size_t c = 0; c < netlist.instances.size(); ++c) cell_by_name[netlist.instances[c].name] = int(c);
  flop_of_cell.assign(netlist.instances.size(), -1);
  std::vector<int> scan_ports;
  for (auto &path : settings.chain_files) {
    Chain chain;
    if (!read_chain(path, chain, error)) return false;
    int in_port = port_by_name(chain.scan_in);
    int out_port = port_by_name(chain.scan_out);
    if (in_port < 0 || out_port < 0 || netlist.ports[in_port].output || !netlist.ports[out_port].output) {
      error = path + ": scan ports " + chain.scan_in + " and " + chain.scan_out + " are not an input and an output";
      return false;
    }
    scan_ports.push_back(in_port);
    for (auto &element : chain.elements) {
      auto it = cell_by_name.find(element.instance);
      if (it == cell_by_name.end()) {
        error = path + ": no instance " + element.instance;
        return false;
      }
      element.cell = it->second;
      const CellType *type = type_of(element.cell);
      CellKind expected = element.lockup ? CellKind::LATCH : CellKind::FLOP;
      if (!type || type->kind != expected) {
        error = path + ": " + element.instance + " is not a " + (element.lockup ? "latch" : "flop");
        return false;
      }
      if (!element.lockup) {
        if (flop_of_cell[element.cell] >= 0) {
          error = path + ": " + element.instance + " is on two chains";
          return false;
        }
        element.flop = int(chained_flops.size());
        flop_of_cell[element.cell] = element.flop;
        chained_flops.push_back(element.cell);
        flop_chain.push_back(int(chains.size()));
        flop_position.push_back(int(chain.flops.size()) + 1);
        chain.flops.push_back(element.flop);
      }
    }
    max_length = std::max(max_length, chain.length);
    chains.push_back(chain);
  }

  // primary inputs of a pattern and strobed outputs
  if (!settings.pi_order.empty()) {
    for (auto &name : settings.pi_order) {
      int port = port_by_name(name);
      if (port < 0 || netlist.ports[port].output) {
        error = "pattern input " + name + " is not an input port";
        return false;
      }
      pi_ports.push_back(port);
    }
  } else {
    for (size_t p = 0; p < netlist.ports.size(); ++p) {
      if (netlist.ports[p].output || port_constant[p] >= 0 || int(p) == clock_port || int(p) == scan_enable_port) continue;
      if (std::find(scan_ports.begin(), scan_ports.end(), int(p)) != scan_ports.end()) continue;
      pi_ports.push_back(int(p));
    }
  }
  if (!settings.po_order.empty()) {
    for (auto &name : settings.po_order) {
      int port = port_by_name(name);
      if (port < 0 || !netlist.ports[port].output) {
        error = "strobed output " + name + " is not an output port";
        return false;
      }
      po_ports.push_back(port);
    }
  } else {
    for (size_t p = 0; p < netlist.ports.size(); ++p)
      if (netlist.ports[p].output) po_ports.push_back(int(p));
  }
  build_faults();
  collapse_faults();
  return true;
}

void Design::build_faults() {
  fault_pins.clear();
  cell_first_fault_pin.assign(netlist.instances.size(), -1);
  for (size_t c = 0; c < netlist.instances.size(); ++c) {
    const CellType *type = type_of(int(c));
    if (!type || !type->has_faults || type->kind == CellKind::IGNORED || type->kind == CellKind::BLACK_BOX) continue;
    for (size_t p = 0; p < type->pins.size(); ++p) {
      if (!type->fault_on(type->pins[p].name)) continue;
      if (cell_first_fault_pin[c] < 0) cell_first_fault_pin[c] = int(fault_pins.size());
      fault_pins.push_back({int(c), int(p)});
    }
  }
}

void Design::collapse_faults() {
  int count = fault_count();
  std::vector<int> parent(count);
  std::iota(parent.begin(), parent.end(), 0);
  auto join = [&](int a, int b) {
    a = find_root(parent, a);
    b = find_root(parent, b);
    if (a == b) return;
    if (a < b) parent[b] = a;
    else parent[a] = b;
  };
  // fault pin of a (cell, pin)
  std::unordered_map<long long, int> pin_id;
  for (size_t i = 0; i < fault_pins.size(); ++i) pin_id[(long long)fault_pins[i].cell * 4096 + fault_pins[i].pin] = int(i);
  auto find_pin = [&](int cell, int pin) {
    auto it = pin_id.find((long long)cell * 4096 + pin);
    return it == pin_id.end() ? -1 : it->second;
  };

  // inputs at a controlling value of single-output cells
  for (size_t c = 0; c < netlist.instances.size(); ++c) {
    const CellType *type = type_of(int(c));
    if (!type || type->kind != CellKind::COMBINATIONAL || !type->has_faults) continue;
    std::vector<int> in_pins;
    int out_pin = -1;
    int outputs = 0;
    for (size_t p = 0; p < type->pins.size(); ++p) {
      if (type->pins[p].dir == PinDir::OUTPUT) {
        out_pin = int(p);
        ++outputs;
      } else {
        in_pins.push_back(int(p));
      }
    }
    if (outputs != 1 || in_pins.size() > 8) continue;
    int out_fault_pin = find_pin(int(c), out_pin);
    if (out_fault_pin < 0) continue;
    std::vector<std::string> names;
    for (auto &pin : type->pins) names.push_back(pin.name);
    int n = int(in_pins.size());
    for (int i = 0; i < n; ++i) {
      int in_fault_pin = find_pin(int(c), in_pins[i]);
      if (in_fault_pin < 0) continue;
      for (int level = 0; level < 2; ++level) {
        int seen = -1;
        bool fixed = true;
        for (unsigned minterm = 0; minterm < (1u << n) && fixed; ++minterm) {
          if (int(minterm >> i & 1) != level) continue;
          std::vector<bool> values(type->pins.size(), false);
          for (int k = 0; k < n; ++k) values[in_pins[k]] = minterm >> k & 1;
          int out = type->pins[out_pin].function.eval(values) ? 1 : 0;
          if (seen < 0) seen = out;
          else if (seen != out) fixed = false;
        }
        if (fixed && seen >= 0) join(in_fault_pin * 2 + level, out_fault_pin * 2 + seen);
      }
    }
  }

  // a net with one load and nothing else: its driver pin and the load pin
  for (size_t net = 0; net < netlist.net_names.size(); ++net) {
    if (net_driver_cell[net] < 0 || net_loads[net].size() != 1 || net_port_out[net] >= 0) continue;
    int driver = find_pin(net_driver_cell[net], net_driver_pin[net]);
    int load = find_pin(net_loads[net][0].first, net_loads[net][0].second);
    if (driver < 0 || load < 0) continue;
    join(driver * 2, load * 2);
    join(driver * 2 + 1, load * 2 + 1);
  }

  representative.assign(count, 0);
  equivalents.assign(count, 0);
  for (int f = 0; f < count; ++f) {
    representative[f] = find_root(parent, f);
    ++equivalents[representative[f]];
  }
}

std::string Design::fault_name(int fault) const {
  const FaultPin &pin = fault_pins[fault / 2];
  return netlist.instances[pin.cell].name + "/" + library.cells[cell_type[pin.cell]].pins[pin.pin].name + "/" +
         std::to_string(fault % 2);
}

std::string Design::unit_of(int cell) const {
  const std::string &name = netlist.instances[cell].name;
  size_t first = name.find('/');
  if (first == std::string::npos) return "chip";
  size_t second = name.find('/', first + 1);
  if (second == std::string::npos) return name.substr(0, first);
  std::string unit = name.substr(first + 1, second - first - 1);
  size_t dot = unit.rfind('.');
  if (dot != std::string::npos) unit = unit.substr(dot + 1);
  return unit;
}
