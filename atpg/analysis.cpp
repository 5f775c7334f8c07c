#include <algorithm>
#include <set>
#include <sstream>

#include "engine.h"

namespace {

int value_of(const Values &values, int node) { return lane_value(values.at(node), 0); }

// output of a gate for one completion of its inputs, with some slots forced
bool gate_output(const Func &func, const std::vector<int> &inputs) {
  unsigned minterm = 0;
  for (size_t k = 0; k < inputs.size(); ++k)
    if (inputs[k]) minterm |= 1u << k;
  return func.value(minterm);
}

// the gate's output as a function of one slot, over every completion of its unknown inputs:
// 0 buffer, 1 inverter, -1 neither
int transparent(const Dag &dag, const Values &values, int node, int slot) {
  const Node &gate = dag.nodes[node];
  const Func &func = dag.funcs[gate.func];
  const int *sources = dag.fanin_of(node);
  std::vector<int> unknown;
  std::vector<int> inputs(gate.fanin_count, 0);
  for (int k = 0; k < gate.fanin_count; ++k) {
    if (k == slot) continue;
    int v = value_of(values, sources[k]);
    if (v == 2) unknown.push_back(k);
    else inputs[k] = v;
  }
  int result = -2;
  for (unsigned m = 0; m < (1u << unknown.size()); ++m) {
    for (size_t u = 0; u < unknown.size(); ++u) inputs[unknown[u]] = m >> u & 1;
    inputs[slot] = 0;
    bool low = gate_output(func, inputs);
    inputs[slot] = 1;
    bool high = gate_output(func, inputs);
    int kind = (!low && high) ? 0 : (low && !high) ? 1 : -1;
    if (kind < 0 || (result != -2 && kind != result)) return -1;
    result = kind;
  }
  return result;
}

}  // namespace

// can a change of the given slots (all to the same value, or to stuck when stuck >= 0) change the output
static bool effect_possible(const Dag &dag, const Values &values, int node, const std::vector<int> &slots, int stuck) {
  const Node &gate = dag.nodes[node];
  const Func &func = dag.funcs[gate.func];
  const int *sources = dag.fanin_of(node);
  std::vector<int> unknown;
  std::vector<int> inputs(gate.fanin_count, 0);
  for (int k = 0; k < gate.fanin_count; ++k) {
    bool in_slots = std::find(slots.begin(), slots.end(), k) != slots.end();
    int v = value_of(values, sources[k]);
    if (in_slots && stuck < 0) continue;
    if (v == 2) unknown.push_back(k);
    else inputs[k] = v;
  }
  for (unsigned m = 0; m < (1u << unknown.size()); ++m) {
    for (size_t u = 0; u < unknown.size(); ++u) inputs[unknown[u]] = m >> u & 1;
    std::vector<int> a = inputs;
    std::vector<int> b = inputs;
    for (int k : slots) {
      if (stuck < 0) {
        a[k] = 0;
        b[k] = 1;
      } else {
        b[k] = stuck;
      }
    }
    if (gate_output(func, a) != gate_output(func, b)) return true;
  }
  return false;
}

bool slot_blocked(const Dag &dag, const Values &values, int node, const std::vector<int> &slots) {
  return !effect_possible(dag, values, node, slots, -1);
}

void observability(const Dag &dag, const Values &values, const std::vector<char> &observed, std::vector<char> &stem_ok,
                   std::vector<char> &unused) {
  int count = int(dag.nodes.size());
  stem_ok.assign(count, 0);
  for (int n = count - 1; n >= 0; --n) {
    if (observed[n]) {
      stem_ok[n] = 1;
      continue;
    }
    for (int k = dag.fanout_begin[n]; k < dag.fanout_begin[n + 1] && !stem_ok[n]; ++k) {
      int user = dag.fanout[k];
      if (!stem_ok[user]) continue;
      std::vector<int> slots;
      const int *sources = dag.fanin_of(user);
      for (int s = 0; s < dag.nodes[user].fanin_count; ++s)
        if (sources[s] == n) slots.push_back(s);
      if (!slot_blocked(dag, values, user, slots)) stem_ok[n] = 1;
    }
  }
  (void)unused;
}

namespace {

// how a fault pin's fault can act, given ternary values of a frame: whether it can be excited, where
// its effect starts, and whether an effect reaches an observed node through unblocked gates
struct SiteView {
  bool excitable = false;
  bool observable = false;
  bool constant_start = false;
};

SiteView view_fault(const Dag &dag, const Values &values, const std::vector<char> &stem_ok, int pin, int stuck) {
  SiteView view;
  for (int k = dag.stem_begin[pin]; k < dag.stem_begin[pin + 1]; ++k) {
    int n = dag.stems[k];
    int v = value_of(values, n);
    if (v == stuck) continue;
    view.excitable = true;
    if (v != 2) view.constant_start = true;
    if (stem_ok[n]) view.observable = true;
  }
  // branches grouped by gate
  std::vector<std::pair<int, int>> list;
  for (int k = dag.branch_begin[pin]; k < dag.branch_begin[pin + 1]; ++k) list.push_back({dag.branches[k].node, dag.branches[k].input});
  std::sort(list.begin(), list.end());
  for (size_t i = 0; i < list.size();) {
    int node = list[i].first;
    std::vector<int> slots;
    bool excited = false;
    while (i < list.size() && list[i].first == node) {
      int slot = list[i].second;
      slots.push_back(slot);
      int v = value_of(values, dag.fanin_of(node)[slot]);
      if (v != stuck) excited = true;
      ++i;
    }
    if (!excited) continue;
    view.excitable = true;
    if (!effect_possible(dag, values, node, slots, stuck)) continue;
    if (value_of(values, node) != 2) view.constant_start = true;
    if (stem_ok[node]) view.observable = true;
  }
  return view;
}

}  // namespace

void Engine::classify_static() {
  auto begin = std::chrono::steady_clock::now();
  int count = design.fault_count();
  fault_class.assign(count, FaultClass::NONE);
  fault_cause.assign(count, Cause::NONE);
  fault_pattern.assign(count, 0);

  // unused: an output pin that drives nothing
  int unused = 0;
  for (size_t p = 0; p < design.fault_pins.size(); ++p) {
    const FaultPin &pin = design.fault_pins[p];
    const CellType *type = design.type_of(pin.cell);
    if (type->pins[pin.pin].dir != PinDir::OUTPUT) continue;
    int net = design.cell_pin_net[pin.cell][pin.pin];
    if (net >= 0 && (!design.net_loads[net].empty() || design.net_port_out[net] >= 0)) continue;
    for (int stuck = 0; stuck < 2; ++stuck) {
      int fault = int(p) * 2 + stuck;
      if (design.representative[fault] != fault) continue;
      fault_class[fault] = FaultClass::UNTESTABLE;
      fault_cause[fault] = Cause::UNUSED;
      ++unused;
    }
  }

  // tied: constants of the test with every other input, state and macro output unknown
  Values values;
  values.resize(int(held.nodes.size()), 1);
  for (int n : held.inputs) set_all(values.at(n), 1, 2);
  evaluate(held, values);
  std::vector<char> observed(held.nodes.size(), 0);
  for (auto &observation : held.observations) {
    if (observation.kind == ObserveKind::CUT_PIN) {
      // the inputs of a flop that a constant clear or preset holds are never seen
      const CellType *type = design.type_of(observation.index);
      if (type->kind == CellKind::FLOP) {
        bool held_flop = false;
        for (size_t p = 0; p < type->pins.size(); ++p) {
          if (type->pins[p].dir != PinDir::OUTPUT) continue;
          int net = design.cell_pin_net[observation.index][p];
          if (net >= 0 && value_of(values, held.net_node_a[net]) != 2) held_flop = true;
        }
        if (held_flop) continue;
      }
    }
    observed[observation.node] = 1;
  }
  std::vector<char> stem_ok;
  std::vector<char> unused_nodes;
  observability(held, values, observed, stem_ok, unused_nodes);
  int tied = 0;
  for (int fault = 0; fault < count; ++fault) {
    if (design.representative[fault] != fault || fault_class[fault] != FaultClass::NONE) continue;
    SiteView view = view_fault(held, values, stem_ok, fault / 2, fault % 2);
    if (!view.excitable || (!view.observable && !view.constant_start)) {
      fault_class[fault] = FaultClass::UNTESTABLE;
      fault_cause[fault] = Cause::TIED;
      ++tied;
    }
  }
  note("static classes: unused " + std::to_string(unused) + ", tied " + std::to_string(tied) + " (collapsed)");
  phase_done("static classes", begin);
}

void Engine::mark_shift_faults() {
  auto begin = std::chrono::steady_clock::now();
  int count = design.fault_count();
  shift_fault.assign(count, 0);
  if (design.chains.empty()) return;
  // the shift frame: scan enable high, shift-time inputs, unknown states
  Values values;
  values.resize(int(capture.nodes.size()), 1);
  for (size_t i = 0; i < capture.inputs.size(); ++i) {
    int n = capture.inputs[i];
    int port = capture.input_port[i];
    int v = 2;
    if (port >= 0) {
      auto it = design.settings.shift_values.find(design.netlist.ports[port].name);
      if (it != design.settings.shift_values.end()) v = it->second;
      if (port == design.scan_enable_port) v = 1;
    }
    set_all(values.at(n), 1, v);
  }
  for (int n : capture.state_node)
    if (n >= 0) set_all(values.at(n), 1, 2);
  evaluate(capture, values);
  std::vector<char> observed(capture.nodes.size(), 0);
  std::set<std::string> scan_outs;
  for (auto &chain : design.chains) scan_outs.insert(chain.scan_out);
  for (auto &observation : capture.observations) {
    if (observation.kind == ObserveKind::FLOP) observed[observation.node] = 1;
    if (observation.kind == ObserveKind::OUTPUT &&
        scan_outs.count(design.netlist.ports[design.po_ports[observation.index]].name))
      observed[observation.node] = 1;
  }
  std::vector<char> stem_ok;
  std::vector<char> unused_nodes;
  observability(capture, values, observed, stem_ok, unused_nodes);
  int marked = 0;
  FaultSimulator simulator(capture, 1);
  for (int fault = 0; fault < count; ++fault) {
    if (design.representative[fault] != fault || fault_class[fault] != FaultClass::NONE) continue;
    SiteView view = view_fault(capture, values, stem_ok, fault / 2, fault % 2);
    if (!view.excitable) continue;
    if (view.observable && !view.constant_start) {
      shift_fault[fault] = 1;
      ++marked;
      continue;
    }
    if (!view.constant_start) continue;
    // a change of a value that is constant while shifting: follow it through the frame
    std::vector<int> changed;
    std::vector<int> frontier;
    simulator.changed = &changed;
    simulator.frontier = &frontier;
    uint64_t detected[MAX_WORDS];
    simulator.run(values, FaultSite{fault / 2, fault % 2}, detected);
    // an unknown node reached through inputs that its known inputs mask has not changed
    std::set<int> changed_set(changed.begin(), changed.end());
    bool reaches = false;
    for (int n : changed)
      if (observed[n] || stem_ok[n]) reaches = true;
    for (int n : frontier) {
      if (reaches || !(observed[n] || stem_ok[n])) continue;
      std::vector<int> slots;
      const int *sources = capture.fanin_of(n);
      for (int k = 0; k < capture.nodes[n].fanin_count; ++k)
        if (changed_set.count(sources[k])) slots.push_back(k);
      bool blocked = slot_blocked(capture, values, n, slots);
      for (int k : slots)
        if (!slot_blocked(capture, values, n, {k})) blocked = false;
      if (!blocked) reaches = true;
    }
    if (reaches) {
      shift_fault[fault] = 1;
      ++marked;
    }
  }
  note("faults that act while shifting: " + std::to_string(marked) + " (collapsed)");
  phase_done("shift fault marking", begin);
}

bool Engine::check_chains(std::string &error) {
  if (design.chains.empty()) return true;
  Values values;
  values.resize(int(capture.nodes.size()), 1);
  for (size_t i = 0; i < capture.inputs.size(); ++i) {
    int port = capture.input_port[i];
    int v = 2;
    if (port >= 0) {
      auto it = design.settings.shift_values.find(design.netlist.ports[port].name);
      if (it != design.settings.shift_values.end()) v = it->second;
      if (port == design.scan_enable_port) v = 1;
    }
    set_all(values.at(capture.inputs[i]), 1, v);
  }
  for (int n : capture.state_node)
    if (n >= 0) set_all(values.at(n), 1, 2);
  evaluate(capture, values);

  // the chain element, if any, that each latch or flop cell is
  std::vector<std::pair<int, int>> element_of(design.netlist.instances.size(), {-1, -1});
  for (size_t c = 0; c < design.chains.size(); ++c)
    for (size_t e = 0; e < design.chains[c].elements.size(); ++e) element_of[design.chains[c].elements[e].cell] = {int(c), int(e)};
  std::vector<int> scan_out_chain(design.netlist.ports.size(), -1);
  for (size_t c = 0; c < design.chains.size(); ++c)
    for (size_t p = 0; p < design.netlist.ports.size(); ++p)
      if (design.netlist.ports[p].name == design.chains[c].scan_out) scan_out_chain[p] = int(c);

  struct Endpoint {
    int chain;
    int element;  // -1 for the scan output
    int parity;
  };
  auto use_slot = [&](int cell, int pin, int node) {
    auto it = capture.pin_use.find((long long)cell * 4096 + pin);
    if (it == capture.pin_use.end()) return -1;
    for (auto &branch : it->second)
      if (branch.node == node) return branch.input;
    return -1;
  };
  // endpoints reached from a net through gates that pass it in the shift frame
  auto trace = [&](int start, std::vector<Endpoint> &found) {
    std::vector<std::pair<int, int>> work{{start, 0}};
    std::set<int> seen{start};
    while (!work.empty()) {
      auto [net, parity] = work.back();
      work.pop_back();
      if (design.net_port_out[net] >= 0 && scan_out_chain[design.net_port_out[net]] >= 0)
        found.push_back({scan_out_chain[design.net_port_out[net]], -1, parity});
      for (auto &load : design.net_loads[net]) {
        int cell = load.first;
        int pin = load.second;
        const CellType *type = design.type_of(cell);
        if (type->kind == CellKind::COMBINATIONAL) {
          for (size_t q = 0; q < type->pins.size(); ++q) {
            if (type->pins[q].dir != PinDir::OUTPUT) continue;
            int out = design.cell_pin_net[cell][q];
            if (out < 0) continue;
            int node = capture.net_node_a[out];
            int slot = use_slot(cell, pin, node);
            if (slot < 0) continue;
            int kind = transparent(capture, values, node, slot);
            if (kind < 0 || seen.count(out)) continue;
            seen.insert(out);
            work.push_back({out, parity ^ kind});
          }
        } else if (type->kind == CellKind::FLOP || type->kind == CellKind::LATCH) {
          auto where = element_of[cell];
          int node = -1;
          if (type->kind == CellKind::FLOP) {
            int flop = design.flop_of_cell[cell];
            if (flop < 0) continue;
            node = capture.capture_node[flop];
          } else {
            for (size_t q = 0; q < type->pins.size(); ++q)
              if (type->pins[q].dir == PinDir::OUTPUT && design.cell_pin_net[cell][q] >= 0)
                node = capture.net_node_a[design.cell_pin_net[cell][q]];
          }
          if (node < 0) continue;
          int slot = use_slot(cell, pin, node);
          if (slot < 0) continue;
          int kind = transparent(capture, values, node, slot);
          if (kind < 0) continue;
          if (where.first < 0) {
            found.push_back({-2, cell, parity ^ kind});
            continue;
          }
          found.push_back({where.first, where.second, parity ^ kind});
        }
      }
    }
  };
  auto output_net = [&](int cell) {
    const CellType *type = design.type_of(cell);
    for (size_t q = 0; q < type->pins.size(); ++q)
      if (type->pins[q].dir == PinDir::OUTPUT) return design.cell_pin_net[cell][q];
    return -1;
  };

  std::ostringstream problems;
  for (size_t c = 0; c < design.chains.size(); ++c) {
    Chain &chain = design.chains[c];
    std::vector<int> segment_parity;
    int start_net = -1;
    for (auto &port : design.netlist.ports)
      if (port.name == chain.scan_in) start_net = port.net;
    std::vector<int> parity_before(chain.elements.size() + 1, 0);
    int net = start_net;
    int running = 0;
    for (size_t e = 0; e <= chain.elements.size(); ++e) {
      std::vector<Endpoint> found;
      if (net >= 0) trace(net, found);
      int expect_element = e < chain.elements.size() ? int(e) : -1;
      bool ok = false;
      int parity = 0;
      for (auto &endpoint : found) {
        if (endpoint.chain == int(c) && endpoint.element == expect_element) {
          ok = true;
          parity = endpoint.parity;
        } else if (endpoint.chain >= 0) {
          problems << "chain " << chain.name << ": element " << e << " also reaches chain " << design.chains[endpoint.chain].name
                   << " element " << endpoint.element << "\n";
        }
      }
      if (!ok) {
        problems << "chain " << chain.name << ": no shift path to "
                 << (expect_element < 0 ? chain.scan_out : chain.elements[e].instance) << " from "
                 << (e == 0 ? chain.scan_in : chain.elements[e - 1].instance) << "\n";
        break;
      }
      running ^= parity;
      parity_before[e] = running;
      if (e < chain.elements.size()) net = output_net(chain.elements[e].cell);
    }
    // clocks pulse, and clears are off, in the shift frame
    for (auto &element : chain.elements) {
      if (element.lockup) continue;
      int flop = element.flop;
      int node = capture.capture_node[flop];
      const Node &gate = capture.nodes[node];
      int q_slot = -1;
      const int *sources = capture.fanin_of(node);
      for (int k = 0; k < gate.fanin_count; ++k)
        if (sources[k] == capture.qeff_node[flop]) q_slot = k;
      // a pulsing clock hides the old state
      int qeff_kind = transparent(capture, values, capture.qeff_node[flop], 0);
      if (qeff_kind != 0) problems << "chain " << chain.name << ": " << element.instance << " is held by its clear while shifting\n";
      if (q_slot >= 0 && !slot_blocked(capture, values, node, {q_slot}))
        problems << "chain " << chain.name << ": " << element.instance << " is not clocked while shifting\n";
    }
    chain.load_parity.assign(chain.length, 0);
    chain.unload_parity.assign(chain.length, 0);
    int total = parity_before[chain.elements.size()];
    int position = 0;
    for (size_t e = 0; e < chain.elements.size(); ++e) {
      if (chain.elements[e].lockup) continue;
      chain.load_parity[position] = uint8_t(parity_before[e]);
      chain.unload_parity[position] = uint8_t(total ^ parity_before[e]);
      ++position;
    }
    int inverted = 0;
    for (int p = 0; p < chain.length; ++p) inverted += chain.load_parity[p];
    note("chain " + chain.name + ": " + std::to_string(chain.length) + " flops, " + std::to_string(chain.elements.size() - chain.length) +
         " lockup latches, path checked, " + std::to_string(inverted) + " flops loaded inverted, output parity " + std::to_string(total));
  }
  error = problems.str();
  return error.empty();
}
