// Cycle-table pattern files and the cycle simulator that applies them to the netlist model.
#pragma once

#include "model.hpp"

#include <string>
#include <vector>

namespace atpg {

struct CycleTable {
  std::vector<std::string> header;     // lines before the first row, as written
  std::vector<std::string> inputs;     // column names
  std::vector<std::string> outputs;
  std::vector<bool> pulsed;            // per input column
  std::vector<std::string> rows;       // inputs then expected outputs, without blanks
  std::vector<std::string> row_text;   // rows as written
  std::vector<std::pair<int, std::string>> labels;  // row index before which the comment stands
  int find_label(const std::string& start, int from = 0) const;
};

CycleTable read_cycle_table(const std::string& path);

// One injected fault for the cycle simulator: the lanes in mask see the pin stuck at value.
struct InjectedFault {
  int instance;
  int pin;
  int value;
  uint64_t mask;
};

class CycleSim {
public:
  CycleSim(const Model& model, const CycleTable& table);

  void reset_state();
  void inject(const std::vector<InjectedFault>& faults);
  // Applies rows [first, last) and returns the lanes that differ from a strobe where both are
  // known; mismatches counts strobes where lane 0 is not the expected value. per_output, when
  // given, gathers those lanes for each output column.
  uint64_t apply(int first, int last, long* strobes, long* mismatches, std::string* first_mismatch,
                 uint64_t stop_when = 0, std::vector<uint64_t>* per_output = nullptr);
  int output_column(const std::string& port) const;

  Word net(int index) const { return values_[index]; }
  void set_net(int index, Word value) { values_[index] = value; }
  // The stored value of a register, latch or clock gate, and its outputs with their faults.
  Word state(int instance) const { return state_[instance]; }
  void set_state(int instance, Word value);
  Word flop_field(int instance, int field);
  // Sets a row's levels without clocking, then settles and takes the clock pins as they stand,
  // so that a state set by hand sees no edge.
  void prime(int row);
  Word clock_pin(int flop) const { return clock_[flop]; }
  void settle();
  void set_input(int port, Word value);
  // Restricts the logic and the registers that are evaluated; an empty list means all.
  void restrict(const std::vector<int>& logic, const std::vector<int>& flops);

private:
  const Model& model_;
  const CycleTable& table_;
  std::vector<int> column_port_;
  std::vector<int> column_output_;
  std::vector<Word> values_;
  std::vector<Word> state_;  // per instance
  std::vector<Word> clock_;
  std::vector<Word> next_;
  std::vector<std::vector<InjectedFault>> faults_;  // per instance
  std::vector<char> faulty_;
  std::vector<int> logic_;
  std::vector<int> flop_list_;
  std::vector<std::pair<int, Word>> changes_;
  struct ScanPins {
    int clock, data, scan_data, scan_enable, reset;
  };
  std::vector<ScanPins> scan_pins_;  // per flop; clock -1 where the Liberty functions are read

  void gather(int instance, Word* inputs);
  bool write_outputs(int instance, Word state);
  Word evaluate(int instance, const Program& program, Word state);
  bool update_flops();
  void step();
};

}  // namespace atpg
