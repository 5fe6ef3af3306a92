// Netlist model of the test generator: cells from the Liberty functions, nets, ports and chains.
#pragma once

#include <cstdint>
#include <map>
#include <stdexcept>
#include <string>
#include <vector>

namespace atpg {

// THREE-VALUED WORDS
// Each of the 64 lanes is 0 (zero set), 1 (one set) or unknown (neither).
// Plain data, so that arrays of words are not cleared on every call; Word{} is unknown.
struct Word {
  uint64_t zero;
  uint64_t one;
};

inline Word word_constant(int bit) { return bit ? Word{0, ~0ull} : Word{~0ull, 0}; }
inline Word word_not(Word a) { return Word{a.one, a.zero}; }
inline Word word_and(Word a, Word b) { return Word{a.zero | b.zero, a.one & b.one}; }
inline Word word_or(Word a, Word b) { return Word{a.zero & b.zero, a.one | b.one}; }
inline Word word_xor(Word a, Word b) {
  return Word{(a.zero & b.zero) | (a.one & b.one), (a.zero & b.one) | (a.one & b.zero)};
}
inline Word word_merge(Word a, Word b) { return Word{a.zero & b.zero, a.one & b.one}; }
inline Word word_select(uint64_t mask, Word when_set, Word otherwise) {
  return Word{(when_set.zero & mask) | (otherwise.zero & ~mask), (when_set.one & mask) | (otherwise.one & ~mask)};
}
inline Word word_force(Word a, uint64_t mask, int bit) {
  return bit ? Word{a.zero & ~mask, a.one | mask} : Word{a.zero | mask, a.one & ~mask};
}
// An asynchronous clear or preset: known where the control is known, merged where it is not.
inline Word word_apply(Word value, Word control, int bit) {
  value = word_select(control.one, word_constant(bit), value);
  return word_select(~control.zero & ~control.one, word_merge(value, word_constant(bit)), value);
}
inline bool word_equal(Word a, Word b) { return a.zero == b.zero && a.one == b.one; }
inline uint64_t word_differs(Word good, Word faulty) { return (good.one & faulty.zero) | (good.zero & faulty.one); }

// PROGRAMS
// Postfix code over the cell's inputs: a value of 0 or more names an input pin.
enum Token : int { T_ZERO = -1, T_ONE = -2, T_NOT = -3, T_AND = -4, T_OR = -5, T_XOR = -6, T_STATE = -7 };

struct Program {
  std::vector<int> code;
  bool empty() const { return code.empty(); }
};

Word run(const int* code, int length, const Word* inputs, Word state);
inline Word run(const Program& program, const Word* inputs, Word state) {
  return run(program.code.data(), static_cast<int>(program.code.size()), inputs, state);
}

// A gate is a latch-based clock gate: its state is internal and its output a function of it.
enum class Kind { comb, flop, latch, gate };

struct CellType {
  std::string name;
  Kind kind = Kind::comb;
  int inputs = 0;
  std::vector<std::string> pins;  // output first, then the inputs and the inverted outputs
  int extras = 0;                 // outputs after the inputs, each the inverse of the state
  Program out;                    // comb, gate
  Program next, clock, clear, preset;  // flop
  Program data, enable;           // latch and gate, with clear and preset
  int clock_pin = -1;             // gate: input indices of its roles, -1 for none
  int enable_pin = -1;
  int test_pin = -1;
};

struct Instance {
  int type = 0;
  std::string name;
  std::vector<int> nets;  // as the type's pins, -1 unconnected
};

struct Port {
  std::string name;
  int net = -1;
  int enable = -1;
};

struct ChainElement {
  int instance = -1;
  int bit = -1;  // -1 for a lockup latch
  int parity = 0;
};

struct Chain {
  std::string scan_in;
  std::string scan_out;
  int out_parity = 0;
  std::vector<ChainElement> elements;
  int length = 0;  // flops
};

struct Load {
  int instance;
  int pin;
};

enum Driver : int { D_NONE = -1, D_CONSTANT = -2, D_INPUT = -3, D_MACRO = -4 };

struct Model {
  std::vector<CellType> types;
  std::vector<Instance> instances;
  std::vector<std::string> net_names;
  std::vector<Port> inputs;
  std::vector<Port> outputs;
  std::vector<std::pair<int, std::string>> macro_outputs;
  std::vector<std::pair<int, std::string>> macro_inputs;
  std::vector<Chain> chains;
  long connected_pins = 0;
  long unconnected_pins = 0;

  // Derived
  std::vector<int> driver;          // instance, or a Driver code
  std::vector<int> driver_pin;      // the driving instance's pin
  std::vector<int> input_of_net;    // input port index for D_INPUT
  std::vector<std::vector<Load>> loads;
  std::vector<int> other_loads;     // port and macro pins on the net
  std::vector<int> order;           // combinational cells and latches, by level
  std::vector<int> level;           // per instance
  int levels = 0;
  std::vector<int> flops;
  std::vector<int> flop_index;      // per instance, -1 if not a flop
  std::vector<int> pin_base;        // first pin number of each instance
  long pins = 0;
  std::vector<int> gates;
  std::vector<int> gate_index;      // per instance, -1 if not a gate

  // Flat copies for the simulators' inner loops
  enum Field { F_OUT, F_NEXT, F_CLOCK, F_CLEAR, F_PRESET, F_DATA, F_ENABLE, FIELDS };
  std::vector<int> input_start;     // per instance, into input_nets
  std::vector<int> input_nets;
  std::vector<int> output_net;
  std::vector<int> extra_start;     // per instance, into extra_nets
  std::vector<int> extra_nets;
  std::vector<uint8_t> kind;        // per instance
  std::vector<int> codes;
  std::vector<int> code_start;      // per instance and field, into codes; code_length likewise
  std::vector<int> code_length;
  void flatten();
  Word evaluate_field(int instance, int field, const Word* inputs, Word state) const {
    int slot = instance * FIELDS + field;
    return run(codes.data() + code_start[slot], code_length[slot], inputs, state);
  }
  bool has_field(int instance, int field) const { return code_length[instance * FIELDS + field] > 0; }

  int input_count(int instance) const { return input_start[instance + 1] - input_start[instance]; }
  bool is_output_pin(int instance, int pin) const { return pin == 0 || pin > input_count(instance); }
  bool has_extras(int instance) const { return extra_start[instance + 1] > extra_start[instance]; }
  bool is(int instance, Kind wanted) const { return kind[instance] == static_cast<uint8_t>(wanted); }
  const CellType& type_of(int instance) const { return types[instances[instance].type]; }
  int input_port(const std::string& name) const;
  int output_port(const std::string& name) const;
};

Model read_model(const std::string& path);

}  // namespace atpg
