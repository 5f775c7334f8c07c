#pragma once

#include <map>
#include <string>
#include <vector>

#include "logic.h"

enum class PinDir { INPUT, OUTPUT, INOUT };

struct LibPin {
  std::string name;
  PinDir dir = PinDir::INPUT;
  Expr function;
  bool has_function = false;
};

enum class CellKind {
  COMBINATIONAL,
  FLOP,
  LATCH,
  CLOCK_GATE,
  BLACK_BOX,
  IGNORED,
};

// pins are numbered as in the liberty cell; expressions of a flop or latch name the input pins
// by number and the state as variable state_var (its complement as state_var + 1)
struct CellType {
  std::string name;
  CellKind kind = CellKind::COMBINATIONAL;
  std::vector<LibPin> pins;
  bool has_faults = true;
  std::vector<std::string> fault_pins;  // empty: every signal pin

  int state_var = -1;
  Expr clocked_on;
  Expr next_state;
  Expr enable;
  Expr data_in;
  Expr clear;
  Expr preset;
  bool has_clear = false;
  bool has_preset = false;

  int gate_clock = -1;
  int gate_enable = -1;
  int gate_test = -1;
  int gate_out = -1;

  std::map<std::string, PinDir> bus_dirs;

  int pin_index(const std::string &name) const;
  bool fault_on(const std::string &pin) const;
};

struct Library {
  std::vector<CellType> cells;
  std::map<std::string, int> by_name;

  bool read(const std::string &path, std::string &error);
  int find(const std::string &name) const;
};
