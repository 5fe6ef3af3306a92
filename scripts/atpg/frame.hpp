// Capture frame: the logic between scan load and capture, its fault simulation and its CNF.
#pragma once

#include "model.hpp"
#include "sat.hpp"

#include <string>
#include <unordered_map>
#include <vector>

namespace atpg {

enum CaptureKind { K_CLK, K_ADC, K_RST, KINDS };
extern const char* const KIND_NAMES[KINDS];

struct Fault {
  int instance;
  int pin;
  int value;
};

struct Pattern {
  int kind = K_CLK;
  std::vector<uint8_t> loads;  // per scan cell
  std::vector<uint8_t> free;   // per free input
};

enum Source : int8_t { S_LOGIC, S_FIXED, S_SCAN, S_FREE };

// A flop captures where its test clock reaches it with every clock gate open, and then only in
// the lanes where each gate on its clock path holds a 1, as latched while the clock is low.
struct Frame {
  const Model* model = nullptr;
  int kind = K_CLK;
  std::vector<int8_t> source;       // per net
  std::vector<int> source_index;    // scan cell or free input
  std::vector<uint8_t> source_invert;  // per net: a register's inverted output
  std::vector<Word> fixed;          // per net, for S_FIXED
  std::vector<uint8_t> capture;     // per flop index
  std::vector<std::vector<int>> flop_gates;  // per flop index: gate indices on its clock path
  std::vector<std::vector<int>> gate_flops;  // per gate index: flop indices
  std::vector<int> scan_flop;       // per flop index: scan cell or -1
  std::vector<int> measured;        // output ports strobed in the measure row
  std::vector<int> measured_of_net; // per net: position in measured, or -1

  // The output of a logic cell, latch or clock gate; state gets a latch's or gate's value.
  Word evaluate_logic(int instance, const Word* inputs, Word* state = nullptr) const;
  Word observe(int instance, const Word* inputs, Word state, Word capture) const;
  template <typename GateState> Word capture_word(int flop, GateState gate_state) const {
    if (!capture[flop])
      return word_constant(0);
    Word result = word_constant(1);
    for (int gate : flop_gates[flop])
      result = word_and(result, gate_state(gate));
    return result;
  }
};

// Good values of one block of up to 64 patterns.
struct Block {
  std::vector<Word> net;
  std::vector<Word> gate_state;  // per gate
  std::vector<Word> observed;    // per scan cell
  std::vector<Word> outputs;     // per measured output
  uint64_t valid = 0;
};

void simulate_block(const Frame& frame, const std::vector<const Pattern*>& patterns, int scan_cells, Block& block);

class FaultSimulator {
public:
  explicit FaultSimulator(const Model& model);
  uint64_t detect(const Frame& frame, const Block& block, const Fault& fault);

private:
  const Model& model_;
  std::vector<Word> value_;
  std::vector<int> stamp_;
  std::vector<int> queued_;
  std::vector<std::vector<int>> bucket_;
  std::vector<int> flops_hit_;
  std::vector<Word> gate_value_;
  std::vector<int> gate_stamp_;
  int epoch_ = 0;
};

// LIFTED CONSTRAINTS
enum Lift : int { L_SCAN = 1, L_SRAM = 2, L_TAP = 4, L_HELD = 8, L_ALL = 15 };

struct CubeBit {
  int8_t source;  // S_SCAN or S_FREE
  int index;
  uint8_t value;
};

enum class Search { found, none, aborted, no_path, too_large };

struct SearchResult {
  Search outcome = Search::none;
  std::vector<CubeBit> cube;
  long variables = 0;
};

class TestSearch {
public:
  TestSearch(const Model& model, const std::vector<int>& held_inputs);
  // Finds a test for the fault in the frame. With lift flags set, the search checks only
  // whether a test exists without the named constraints.
  SearchResult run(const Frame& frame, const Fault& fault, int lift, const std::vector<CubeBit>& assumed,
                   int64_t conflict_limit, int cone_limit = 0);

private:
  struct Pair {
    Lit one;
    Lit zero;
  };
  const Model& model_;
  std::vector<int> held_inputs_;
  std::vector<int> is_held_;
  std::vector<uint8_t> output_flag_;
  std::vector<uint8_t> macro_input_flag_;
  Solver* solver_ = nullptr;
  std::unordered_map<uint64_t, Lit> and_cache_;
  std::vector<int> good_mark_;
  std::vector<Pair> good_;
  std::vector<int> faulty_mark_;
  std::vector<Pair> faulty_;
  std::vector<int> cone_mark_;
  std::vector<int> need_mark_;
  std::vector<int> observe_mark_;
  std::vector<int> gate_mark_;
  std::vector<Pair> gate_good_;
  int epoch_ = 0;
  std::vector<std::pair<Lit, CubeBit>> source_literals_;
  std::unordered_map<int64_t, Lit> source_cache_;

  Lit make_and(Lit left, Lit right);
  Lit make_or(Lit left, Lit right) { return negate(make_and(negate(left), negate(right))); }
  Pair pair_not(Pair a) { return Pair{a.zero, a.one}; }
  Pair pair_and(Pair a, Pair b) { return Pair{make_and(a.one, b.one), make_or(a.zero, b.zero)}; }
  Pair pair_or(Pair a, Pair b) { return Pair{make_or(a.one, b.one), make_and(a.zero, b.zero)}; }
  Pair pair_xor(Pair a, Pair b) {
    return Pair{make_or(make_and(a.one, b.zero), make_and(a.zero, b.one)),
                make_or(make_and(a.zero, b.zero), make_and(a.one, b.one))};
  }
  Pair run_program(int instance, int field, const Pair* inputs, Pair state);
  Pair source_pair(const Frame& frame, int net, int lift);
  Pair good_net(const Frame& frame, int net, int lift);
  Pair logic_pair(int instance, const Pair* inputs, Pair* state = nullptr);
  Pair good_gate(const Frame& frame, int gate, int lift);
  Pair observe_pair(int instance, const Pair* inputs, Pair state, Pair capture);
  Lit differs(Pair good, Pair faulty);
};

}  // namespace atpg
