#pragma once

#include <cstdint>
#include <map>
#include <string>
#include <unordered_map>
#include <vector>

#include "library.h"
#include "logic.h"
#include "netlist.h"

struct Settings {
  std::string top;
  std::vector<std::string> liberty;
  std::vector<std::string> chain_files;
  std::map<std::string, int> constants;
  std::string clock;
  std::string scan_enable;
  std::map<std::string, int> shift_values;
  std::string reset_input;
  int reset_low_one_in = 8;
  std::vector<std::string> pi_order;
  std::vector<std::string> po_order;
  std::vector<std::string> no_fault_cells;
  std::map<std::string, std::vector<std::string>> fault_pins;
  int period_ns = 40;

  bool read(const std::string &path, std::string &error);
};

struct ChainElement {
  bool lockup = false;
  std::string instance;
  int cell = -1;
  int flop = -1;  // index in the chained flop list
};

struct Chain {
  std::string name;
  std::string scan_in;
  std::string scan_out;
  int length = 0;
  std::vector<ChainElement> elements;
  std::vector<int> flops;              // positions 1..length, nearest scan input first
  std::vector<uint8_t> load_parity;    // inversion from scan_in to each flop
  std::vector<uint8_t> unload_parity;  // inversion from each flop to scan_out
};

bool read_chain(const std::string &path, Chain &chain, std::string &error);

// one pin of a cell instance that carries faults
struct FaultPin {
  int cell;
  int pin;  // index into the cell type's pins
};

struct Design {
  Settings settings;
  Library library;
  Netlist netlist;
  std::vector<int> cell_type;  // per instance, -1 for cells outside the libraries
  std::vector<int> net_driver_cell;
  std::vector<int> net_driver_pin;
  std::vector<std::vector<std::pair<int, int>>> net_loads;  // (cell, pin) with any cell
  std::vector<int> net_port_in;                             // port index or -1
  std::vector<int> net_port_out;
  std::vector<std::vector<int>> cell_pin_net;  // per instance, per type pin, -1 if open

  std::vector<Chain> chains;
  std::vector<int> flop_of_cell;  // chained flop index or -1
  std::vector<int> chained_flops;  // cell per chained flop
  std::vector<int> flop_chain;
  std::vector<int> flop_position;
  int max_length = 0;

  std::vector<int> pi_ports;  // ports in _pi order
  std::vector<int> po_ports;  // ports in _po order
  int clock_port = -1;
  int scan_enable_port = -1;
  std::vector<int> port_constant;  // per port: 0, 1 or -1

  std::vector<FaultPin> fault_pins;
  std::vector<int> cell_first_fault_pin;  // per cell, index into fault_pins or -1
  std::vector<int> representative;        // per fault (pin * 2 + stuck)
  std::vector<int> equivalents;           // per representative, size of the class
  int fault_count() const { return int(fault_pins.size()) * 2; }

  bool load(const std::string &netlist_path, std::string &error);
  bool ignored_cell(int cell) const;
  const CellType *type_of(int cell) const { return cell_type[cell] < 0 ? nullptr : &library.cells[cell_type[cell]]; }
  std::string fault_name(int fault) const;
  std::string unit_of(int cell) const;
  void build_faults();
  void collapse_faults();
};

enum class NodeKind : uint8_t { INPUT, STATE, CONST0, CONST1, XSOURCE, GATE };

struct Node {
  NodeKind kind = NodeKind::GATE;
  int func = -1;
  int fanin_begin = 0;
  int fanin_count = 0;
  int level = 0;
};

struct Branch {
  int node;
  int input;
};

struct DagOptions {
  bool capture = true;      // frames with the clock low and high, and capture nodes; otherwise cut
  bool macro_free = false;  // macro outputs free, macro inputs observed
  bool held_reset = false;  // cut model: a flop is its free state masked by its clear and preset
};

enum class ObserveKind : uint8_t { OUTPUT, FLOP, CUT_PIN, MACRO_PIN };

struct Observation {
  int node;
  ObserveKind kind;
  int index;  // output port order, chained flop, or fault pin owner cell
};

// the combinational model that simulation and SAT share, in topological order
struct Dag {
  DagOptions options;
  std::vector<Node> nodes;
  std::vector<int> fanin;
  std::vector<int> fanout_begin;
  std::vector<int> fanout;
  std::vector<Func> funcs;
  int max_level = 0;

  std::vector<int> input_port;   // per INPUT node index in inputs: port, or -1 for a free cut input
  std::vector<int> inputs;       // INPUT nodes
  std::vector<int> node_input;   // per node: index in inputs or -1
  std::vector<int> state_node;   // per chained flop
  std::vector<int> node_state;   // per node: chained flop or -1
  std::vector<int> capture_node; // per chained flop (capture model)
  std::vector<int> qeff_node;    // per chained flop: the state after asynchronous clear
  std::vector<Observation> observations;
  std::vector<int> node_observation;  // per node: first observation index or -1
  std::vector<int> net_node_a;
  std::vector<int> net_node_b;

  // every gate input that each cell pin drives, keyed by cell * 4096 + pin
  std::unordered_map<long long, std::vector<Branch>> pin_use;

  // fault sites per fault pin
  std::vector<int> stem_begin;
  std::vector<int> stems;
  std::vector<int> branch_begin;
  std::vector<Branch> branches;

  const int *fanin_of(int node) const { return fanin.data() + nodes[node].fanin_begin; }
};

bool build_dag(const Design &design, const DagOptions &options, Dag &dag, std::string &error);
