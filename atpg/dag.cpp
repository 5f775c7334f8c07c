#include <algorithm>
#include <functional>
#include <map>
#include <unordered_map>

#include "model.h"

namespace {

struct Builder {
  std::vector<Node> nodes;
  std::vector<std::vector<int>> inputs;
  std::vector<Func> funcs;
  std::map<std::string, int> func_by_key;

  int add(NodeKind kind, int func = -1) {
    Node node;
    node.kind = kind;
    node.func = func;
    nodes.push_back(node);
    inputs.push_back({});
    return int(nodes.size()) - 1;
  }
  int func(const std::string &key, int count, const std::function<bool(unsigned)> &truth) {
    auto it = func_by_key.find(key);
    if (it != func_by_key.end()) return it->second;
    Func f;
    f.name = key;
    f.inputs = count;
    f.table.resize(size_t(1) << count);
    for (unsigned m = 0; m < (1u << count); ++m) f.table[m] = truth(m) ? 1 : 0;
    f.build_primes();
    funcs.push_back(f);
    func_by_key[key] = int(funcs.size()) - 1;
    return int(funcs.size()) - 1;
  }
  int buffer() {
    return func("buf", 1, [](unsigned m) { return (m & 1) != 0; });
  }
  int and2() {
    return func("and2", 2, [](unsigned m) { return m == 3; });
  }
};

// the input pins that an expression reads, in pin order
void pins_of(const Expr &expr, int state_var, std::vector<int> &pins) {
  std::vector<int> vars;
  expr.variables(vars);
  for (int v : vars)
    if (v != state_var && v != state_var + 1 && std::find(pins.begin(), pins.end(), v) == pins.end()) pins.push_back(v);
}

}  // namespace

bool build_dag(const Design &design, const DagOptions &options, Dag &dag, std::string &error) {
  dag = Dag();
  dag.options = options;
  Builder b;
  const Netlist &netlist = design.netlist;
  int net_count = int(netlist.net_names.size());
  std::vector<int> net_a(net_count, -1);
  std::vector<int> net_b(net_count, -1);
  std::vector<int> input_port_of_node;  // temp: port per INPUT node, -1 free
  std::unordered_map<int, int> temp_input_port;
  int pin_count = int(design.fault_pins.size());
  std::vector<std::vector<int>> pin_stems(pin_count);
  std::vector<std::vector<Branch>> pin_branches(pin_count);
  std::vector<int> cell_fault_pin_base = design.cell_first_fault_pin;
  auto fault_pin = [&](int cell, int pin) {
    int first = design.cell_first_fault_pin[cell];
    if (first < 0) return -1;
    for (int i = first; i < pin_count && design.fault_pins[i].cell == cell; ++i)
      if (design.fault_pins[i].pin == pin) return i;
    return -1;
  };
  auto add_free_input = [&](int port) {
    int node = b.add(NodeKind::INPUT);
    temp_input_port[node] = port;
    return node;
  };
  std::vector<Observation> observations;

  // nets that change with the clock: the clock tree up to the flops
  std::vector<char> dependent(net_count, 0);
  if (options.capture && design.clock_port >= 0) {
    std::vector<int> work{netlist.ports[design.clock_port].net};
    dependent[work[0]] = 1;
    while (!work.empty()) {
      int net = work.back();
      work.pop_back();
      for (auto &load : design.net_loads[net]) {
        const CellType *type = design.type_of(load.first);
        if (!type) continue;
        if (type->kind == CellKind::FLOP || type->kind == CellKind::BLACK_BOX) continue;
        for (size_t p = 0; p < type->pins.size(); ++p) {
          if (type->pins[p].dir != PinDir::OUTPUT) continue;
          int out = design.cell_pin_net[load.first][p];
          if (out >= 0 && !dependent[out]) {
            dependent[out] = 1;
            work.push_back(out);
          }
        }
      }
    }
  }

  // ports
  for (size_t p = 0; p < netlist.ports.size(); ++p) {
    const Port &port = netlist.ports[p];
    if (port.output) continue;
    int net = port.net;
    if (design.port_constant[p] >= 0) {
      net_a[net] = b.add(design.port_constant[p] ? NodeKind::CONST1 : NodeKind::CONST0);
    } else if (int(p) == design.clock_port && options.capture) {
      net_a[net] = b.add(NodeKind::CONST0);
      net_b[net] = b.add(NodeKind::CONST1);
    } else {
      net_a[net] = add_free_input(int(p));
    }
  }
  int zero_net = netlist.find_net("1'b0");
  int one_net = netlist.find_net("1'b1");
  if (zero_net >= 0) net_a[zero_net] = b.add(NodeKind::CONST0);
  if (one_net >= 0) net_a[one_net] = b.add(NodeKind::CONST1);

  int cell_count = int(netlist.instances.size());
  // phase 1: the nodes that drive nets
  std::vector<std::vector<int>> out_a(cell_count);
  std::vector<std::vector<int>> out_b(cell_count);
  for (int c = 0; c < cell_count; ++c) {
    const CellType *type = design.type_of(c);
    if (!type || type->kind == CellKind::IGNORED) continue;
    out_a[c].assign(type->pins.size(), -1);
    out_b[c].assign(type->pins.size(), -1);
    for (size_t p = 0; p < type->pins.size(); ++p) {
      if (type->pins[p].dir != PinDir::OUTPUT) continue;
      int net = design.cell_pin_net[c][p];
      int node_a = -1;
      int node_b = -1;
      switch (type->kind) {
      case CellKind::BLACK_BOX:
        if (options.macro_free || !options.capture) node_a = add_free_input(-1);
        else node_a = b.add(NodeKind::XSOURCE);
        break;
      case CellKind::FLOP:
        if (!options.capture && !options.held_reset) node_a = add_free_input(-1);
        else node_a = b.add(NodeKind::GATE);
        break;
      case CellKind::LATCH:
        if (!options.capture) {
          node_a = add_free_input(-1);
        } else {
          node_a = b.add(NodeKind::GATE);
          if (net >= 0 && dependent[net]) node_b = b.add(NodeKind::GATE);
        }
        break;
      default:
        node_a = b.add(NodeKind::GATE);
        if (net >= 0 && dependent[net]) node_b = b.add(NodeKind::GATE);
        break;
      }
      out_a[c][p] = node_a;
      out_b[c][p] = node_b;
      if (net >= 0) {
        net_a[net] = node_a;
        net_b[net] = node_b;
      }
      int fp = fault_pin(c, int(p));
      if (fp >= 0) {
        pin_stems[fp].push_back(node_a);
        if (node_b >= 0) pin_stems[fp].push_back(node_b);
      }
    }
  }
  // nets without a driver are unknown
  for (int net = 0; net < net_count; ++net)
    if (net_a[net] < 0 && !design.net_loads[net].empty())
      net_a[net] = options.capture ? b.add(NodeKind::XSOURCE) : add_free_input(-1);
  auto node_a_of = [&](int net) {
    if (net < 0) return b.add(NodeKind::XSOURCE);
    return net_a[net];
  };
  auto node_b_of = [&](int net) {
    if (net < 0) return b.add(NodeKind::XSOURCE);
    return net_b[net] >= 0 ? net_b[net] : net_a[net];
  };
  std::unordered_map<long long, std::vector<Branch>> pin_use;
  auto connect = [&](int node, int cell, int pin, bool frame_b) {
    int net = design.cell_pin_net[cell][pin];
    int source = frame_b ? node_b_of(net) : node_a_of(net);
    int slot = int(b.inputs[node].size());
    b.inputs[node].push_back(source);
    pin_use[(long long)cell * 4096 + pin].push_back({node, slot});
    int fp = fault_pin(cell, pin);
    if (fp >= 0) pin_branches[fp].push_back({node, slot});
  };
  auto observe_pin = [&](int cell, int pin) {
    int node = b.add(NodeKind::GATE, b.buffer());
    connect(node, cell, pin, false);
    observations.push_back({node, ObserveKind::CUT_PIN, cell});
  };

  std::vector<int> state_of_flop(design.chained_flops.size(), -1);
  std::vector<int> capture_of_flop(design.chained_flops.size(), -1);
  std::vector<int> qeff_of_flop(design.chained_flops.size(), -1);

  // phase 2: functions and inputs
  for (int c = 0; c < cell_count; ++c) {
    const CellType *type = design.type_of(c);
    if (!type || type->kind == CellKind::IGNORED) continue;
    const std::string &tname = type->name;
    int pins = int(type->pins.size());
    std::vector<int> in_pins;
    for (int p = 0; p < pins; ++p)
      if (type->pins[p].dir != PinDir::OUTPUT) in_pins.push_back(p);
    int state_var = type->state_var;
    auto values_for = [&](const std::vector<int> &order, unsigned minterm, int state_value) {
      std::vector<bool> values(pins + 2, false);
      for (size_t k = 0; k < order.size(); ++k) values[order[k]] = minterm >> k & 1;
      if (state_var >= 0) {
        values[state_var] = state_value != 0;
        values[state_var + 1] = state_value == 0;
      }
      return values;
    };

    if (type->kind == CellKind::BLACK_BOX) {
      if (options.macro_free || !options.capture)
        for (int p : in_pins) {
          int net = design.cell_pin_net[c][p];
          if (net >= 0) observations.push_back({net_a[net], ObserveKind::MACRO_PIN, c});
        }
      continue;
    }

    if (type->kind == CellKind::COMBINATIONAL) {
      if (in_pins.size() > 8) {
        error = "cell type " + tname + " has more than 8 inputs";
        return false;
      }
      for (int p = 0; p < pins; ++p) {
        if (type->pins[p].dir != PinDir::OUTPUT) continue;
        const Expr &function = type->pins[p].function;
        int func = b.func(tname + "." + type->pins[p].name, int(in_pins.size()),
                          [&](unsigned m) { return function.eval(values_for(in_pins, m, 0)); });
        for (int frame = 0; frame < 2; ++frame) {
          int node = frame == 0 ? out_a[c][p] : out_b[c][p];
          if (node < 0) continue;
          b.nodes[node].func = func;
          for (int q : in_pins) connect(node, c, q, frame == 1);
        }
      }
      continue;
    }

    if (type->kind == CellKind::FLOP) {
      int q_pin = -1;
      for (int p = 0; p < pins; ++p)
        if (type->pins[p].dir == PinDir::OUTPUT) {
          const Expr &function = type->pins[p].function;
          if (function.kind == Expr::VAR && function.var == state_var) q_pin = p;
          else {
            error = "flop type " + tname + " has an output other than its state";
            return false;
          }
        }
      std::vector<int> clear_pins;
      if (type->has_clear) pins_of(type->clear, state_var, clear_pins);
      if (type->has_preset) pins_of(type->preset, state_var, clear_pins);
      auto cleared = [&](const std::vector<bool> &values, bool state) {
        if (type->has_clear && type->clear.eval(values)) return false;
        if (type->has_preset && type->preset.eval(values)) return true;
        return state;
      };
      int flop = design.flop_of_cell[c];
      int q_node = q_pin >= 0 ? out_a[c][q_pin] : -1;
      if (!options.capture && !options.held_reset) {
        for (int p : in_pins) observe_pin(c, p);
        continue;
      }
      // the state and the state after an asynchronous clear or preset
      int state;
      if (!options.capture) state = add_free_input(-1);
      else if (flop >= 0) state = b.add(NodeKind::STATE);
      else state = b.add(NodeKind::XSOURCE);
      if (q_node < 0) q_node = b.add(NodeKind::GATE);
      int qeff_func = b.func(tname + ".qeff", int(clear_pins.size()) + 1, [&](unsigned m) {
        auto values = values_for(clear_pins, m >> 1, m & 1);
        return cleared(values, m & 1);
      });
      b.nodes[q_node].func = qeff_func;
      b.inputs[q_node].push_back(state);
      for (int p : clear_pins) connect(q_node, c, p, false);
      if (!options.capture) {
        for (int p : in_pins) observe_pin(c, p);
        continue;
      }
      if (flop < 0) continue;
      state_of_flop[flop] = state;
      qeff_of_flop[flop] = q_node;
      // capture: the clock expression in both frames, the state, then the data pins
      std::vector<int> clock_pins;
      pins_of(type->clocked_on, state_var, clock_pins);
      std::vector<int> data_pins;
      pins_of(type->next_state, state_var, data_pins);
      for (int p : clear_pins)
        if (std::find(data_pins.begin(), data_pins.end(), p) == data_pins.end()) data_pins.push_back(p);
      int nc = int(clock_pins.size());
      int nd = int(data_pins.size());
      if (2 * nc + 1 + nd > 8) {
        error = "flop type " + tname + " has too many inputs";
        return false;
      }
      int capture_func = b.func(tname + ".capture", 2 * nc + 1 + nd, [&](unsigned m) {
        auto before = values_for(clock_pins, m, 0);
        auto after = values_for(clock_pins, m >> nc, 0);
        bool rise = !type->clocked_on.eval(before) && type->clocked_on.eval(after);
        bool q = m >> (2 * nc) & 1;
        auto data = values_for(data_pins, m >> (2 * nc + 1), q);
        bool next = rise ? type->next_state.eval(data) : q;
        return cleared(data, next);
      });
      int capture = b.add(NodeKind::GATE, capture_func);
      for (int p : clock_pins) connect(capture, c, p, false);
      for (int p : clock_pins) connect(capture, c, p, true);
      b.inputs[capture].push_back(q_node);
      for (int p : data_pins) connect(capture, c, p, false);
      capture_of_flop[flop] = capture;
      observations.push_back({capture, ObserveKind::FLOP, flop});
      continue;
    }

    if (type->kind == CellKind::LATCH) {
      if (!options.capture) {
        for (int p : in_pins) observe_pin(c, p);
        continue;
      }
      std::vector<int> used;
      pins_of(type->enable, state_var, used);
      pins_of(type->data_in, state_var, used);
      if (type->has_clear) pins_of(type->clear, state_var, used);
      if (type->has_preset) pins_of(type->preset, state_var, used);
      int n = int(used.size());
      int latch_func = b.func(tname + ".latch", n + 1, [&](unsigned m) {
        bool previous = m >> n & 1;
        auto values = values_for(used, m, previous);
        if (type->has_clear && type->clear.eval(values)) return false;
        if (type->has_preset && type->preset.eval(values)) return true;
        return type->enable.eval(values) ? type->data_in.eval(values) : previous;
      });
      for (int p = 0; p < pins; ++p) {
        if (type->pins[p].dir != PinDir::OUTPUT) continue;
        const Expr &function = type->pins[p].function;
        if (!(function.kind == Expr::VAR && function.var == state_var)) {
          error = "latch type " + tname + " has an output other than its state";
          return false;
        }
        int node_a = out_a[c][p];
        b.nodes[node_a].func = latch_func;
        for (int q : used) connect(node_a, c, q, false);
        int unknown = b.add(NodeKind::XSOURCE);
        b.inputs[node_a].push_back(unknown);
        int node_b = out_b[c][p];
        if (node_b >= 0) {
          b.nodes[node_b].func = latch_func;
          for (int q : used) connect(node_b, c, q, true);
          b.inputs[node_b].push_back(node_a);
        }
      }
      continue;
    }

    if (type->kind == CellKind::CLOCK_GATE) {
      int clk = type->gate_clock;
      int gate = type->gate_enable;
      int test = type->gate_test;
      int out = type->gate_out;
      int and_func = b.and2();
      if (!options.capture) {
        int latched = add_free_input(-1);
        int node = out_a[c][out];
        b.nodes[node].func = and_func;
        connect(node, c, clk, false);
        b.inputs[node].push_back(latched);
        observe_pin(c, clk);
        observe_pin(c, gate);
        if (test >= 0) observe_pin(c, test);
        continue;
      }
      // the latch is open while the clock is low
      int latch_func = b.func(tname + ".latch", 4, [&](unsigned m) {
        bool clock = m & 1;
        bool enable = (m >> 1 & 1) || (m >> 2 & 1);
        bool previous = m >> 3 & 1;
        return clock ? previous : enable;
      });
      int previous = b.add(NodeKind::XSOURCE);
      for (int frame = 0; frame < 2; ++frame) {
        int node = frame == 0 ? out_a[c][out] : out_b[c][out];
        if (node < 0) continue;
        int latched = b.add(NodeKind::GATE, latch_func);
        connect(latched, c, clk, frame == 1);
        connect(latched, c, gate, frame == 1);
        if (test >= 0) connect(latched, c, test, frame == 1);
        else {
          int low = b.add(NodeKind::CONST0);
          b.inputs[latched].push_back(low);
        }
        b.inputs[latched].push_back(previous);
        previous = latched;
        b.nodes[node].func = and_func;
        connect(node, c, clk, frame == 1);
        b.inputs[node].push_back(latched);
      }
      continue;
    }
  }

  // strobed outputs
  for (size_t k = 0; k < design.po_ports.size(); ++k) {
    int net = netlist.ports[design.po_ports[k]].net;
    int node = net_a[net] >= 0 ? net_a[net] : b.add(NodeKind::XSOURCE);
    observations.push_back({node, ObserveKind::OUTPUT, int(k)});
  }

  // levels and topological order
  int count = int(b.nodes.size());
  std::vector<int> level(count, -1);
  std::vector<int> pending(count, 0);
  std::vector<std::vector<int>> users(count);
  for (int n = 0; n < count; ++n)
    for (int source : b.inputs[n]) {
      users[source].push_back(n);
      ++pending[n];
    }
  std::vector<int> ready;
  for (int n = 0; n < count; ++n)
    if (pending[n] == 0) {
      level[n] = 0;
      ready.push_back(n);
    }
  size_t done = 0;
  while (done < ready.size()) {
    int n = ready[done++];
    for (int user : users[n]) {
      level[user] = std::max(level[user], level[n] + 1);
      if (--pending[user] == 0) ready.push_back(user);
    }
  }
  if (int(done) != count) {
    for (int n = 0; n < count; ++n)
      if (pending[n] > 0) {
        error = "combinational loop in the test model (through " + std::to_string(count - int(done)) + " nodes)";
        return false;
      }
  }
  std::vector<int> order(count);
  for (int n = 0; n < count; ++n) order[n] = n;
  std::stable_sort(order.begin(), order.end(), [&](int x, int y) { return level[x] < level[y]; });
  std::vector<int> position(count);
  for (int i = 0; i < count; ++i) position[order[i]] = i;

  dag.funcs = b.funcs;
  dag.nodes.resize(count);
  dag.node_input.assign(count, -1);
  dag.node_state.assign(count, -1);
  for (int i = 0; i < count; ++i) {
    int old = order[i];
    Node node = b.nodes[old];
    node.level = level[old];
    node.fanin_begin = int(dag.fanin.size());
    node.fanin_count = int(b.inputs[old].size());
    for (int source : b.inputs[old]) dag.fanin.push_back(position[source]);
    if (node.kind == NodeKind::GATE && node.func < 0) {
      error = "internal: gate node without a function";
      return false;
    }
    if (node.kind == NodeKind::GATE && dag.funcs[node.func].inputs != node.fanin_count) {
      error = "internal: function " + dag.funcs[node.func].name + " arity mismatch";
      return false;
    }
    dag.nodes[i] = node;
    dag.max_level = std::max(dag.max_level, node.level);
    if (node.kind == NodeKind::INPUT) {
      dag.node_input[i] = int(dag.inputs.size());
      dag.inputs.push_back(i);
      dag.input_port.push_back(temp_input_port.count(old) ? temp_input_port[old] : -1);
    }
  }
  std::vector<int> fanout_count(count, 0);
  for (int source : dag.fanin) ++fanout_count[source];
  dag.fanout_begin.assign(count + 1, 0);
  for (int n = 0; n < count; ++n) dag.fanout_begin[n + 1] = dag.fanout_begin[n] + fanout_count[n];
  dag.fanout.assign(dag.fanin.size(), 0);
  std::vector<int> fill(dag.fanout_begin.begin(), dag.fanout_begin.end() - 1);
  for (int n = 0; n < count; ++n)
    for (int k = 0; k < dag.nodes[n].fanin_count; ++k) {
      int source = dag.fanin[dag.nodes[n].fanin_begin + k];
      if (fill[source] == dag.fanout_begin[source] || dag.fanout[fill[source] - 1] != n)
        dag.fanout[fill[source]++] = n;
    }
  // a gate reading one node twice is listed once
  std::vector<int> compact_begin(count + 1, 0);
  std::vector<int> compact;
  for (int n = 0; n < count; ++n) {
    compact_begin[n] = int(compact.size());
    for (int k = dag.fanout_begin[n]; k < fill[n]; ++k) compact.push_back(dag.fanout[k]);
  }
  compact_begin[count] = int(compact.size());
  dag.fanout_begin = compact_begin;
  dag.fanout = compact;

  auto remap = [&](std::vector<int> &list) {
    for (int &n : list)
      if (n >= 0) n = position[n];
  };
  dag.state_node = state_of_flop;
  dag.capture_node = capture_of_flop;
  dag.qeff_node = qeff_of_flop;
  remap(dag.state_node);
  remap(dag.capture_node);
  remap(dag.qeff_node);
  for (size_t f = 0; f < dag.state_node.size(); ++f)
    if (dag.state_node[f] >= 0 && dag.nodes[dag.state_node[f]].kind == NodeKind::STATE) dag.node_state[dag.state_node[f]] = int(f);
  dag.net_node_a = net_a;
  dag.net_node_b = net_b;
  remap(dag.net_node_a);
  remap(dag.net_node_b);
  dag.observations = observations;
  dag.node_observation.assign(count, -1);
  for (size_t k = 0; k < dag.observations.size(); ++k) {
    dag.observations[k].node = position[dag.observations[k].node];
    if (dag.node_observation[dag.observations[k].node] < 0) dag.node_observation[dag.observations[k].node] = int(k);
  }
  for (auto &entry : pin_use) {
    auto &list = dag.pin_use[entry.first];
    for (auto &branch : entry.second) list.push_back({position[branch.node], branch.input});
  }
  dag.stem_begin.assign(pin_count + 1, 0);
  dag.branch_begin.assign(pin_count + 1, 0);
  for (int p = 0; p < pin_count; ++p) {
    dag.stem_begin[p] = int(dag.stems.size());
    for (int n : pin_stems[p]) dag.stems.push_back(position[n]);
    dag.branch_begin[p] = int(dag.branches.size());
    for (auto &branch : pin_branches[p]) dag.branches.push_back({position[branch.node], branch.input});
  }
  dag.stem_begin[pin_count] = int(dag.stems.size());
  dag.branch_begin[pin_count] = int(dag.branches.size());
  return true;
}
