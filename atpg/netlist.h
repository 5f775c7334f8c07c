#pragma once

#include <string>
#include <unordered_map>
#include <vector>

#include "library.h"

struct Connection {
  std::string pin;  // cell pin, with [bit] for a bus pin
  int net = -1;
};

struct Instance {
  std::string name;
  std::string type;
  std::vector<Connection> connections;
};

struct Port {
  std::string name;  // with [bit] for a bus
  bool output = false;
  int net = -1;
};

// a flat gate-level module; constants become the nets "1'b0" and "1'b1"
struct Netlist {
  std::string module;
  std::vector<Port> ports;
  std::vector<std::string> net_names;
  std::unordered_map<std::string, int> net_index;
  std::vector<Instance> instances;
  std::vector<std::pair<int, int>> aliases;  // assign left = right

  int net(const std::string &name);
  int find_net(const std::string &name) const;
  bool read(const std::string &path, const std::string &top, std::string &error);
};
