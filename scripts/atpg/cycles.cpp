// Cycle-table reader and the cycle simulator, with injected faults in 64 lanes.
#include "cycles.hpp"

#include <fstream>
#include <sstream>
#include <stdexcept>

namespace atpg {

int CycleTable::find_label(const std::string& start, int from) const {
  for (auto& [row, text] : labels)
    if (row >= from && text.compare(0, start.size(), start) == 0)
      return row;
  return -1;
}

CycleTable read_cycle_table(const std::string& path) {
  std::ifstream file(path);
  if (!file)
    throw std::runtime_error("cannot read " + path);
  CycleTable table;
  std::string line;
  bool in_vectors = false;
  bool ended = false;
  std::vector<std::string> pulse_names;
  int line_number = 0;
  while (std::getline(file, line)) {
    line_number++;
    std::istringstream words(line);
    std::string first;
    if (!(words >> first))
      continue;
    auto fail = [&](const std::string& message) {
      throw std::runtime_error(path + ":" + std::to_string(line_number) + ": " + message);
    };
    if (first[0] == '#') {
      if (in_vectors) {
        std::string text = line.substr(line.find('#') + 1);
        size_t start = text.find_first_not_of(' ');
        table.labels.emplace_back(static_cast<int>(table.rows.size()), start == std::string::npos ? "" : text.substr(start));
      } else {
        table.header.push_back(line);
      }
      continue;
    }
    if (ended)
      fail("text after end");
    if (!in_vectors) {
      table.header.push_back(line);
      if (first == "inputs") {
        std::string name;
        while (words >> name)
          table.inputs.push_back(name);
      } else if (first == "outputs") {
        std::string name;
        while (words >> name)
          table.outputs.push_back(name);
      } else if (first == "pulse") {
        std::string name;
        words >> name;
        pulse_names.push_back(name);
      } else if (first == "free") {
        fail("a free-running clock is not supported here");
      } else if (first == "vectors") {
        in_vectors = true;
        table.pulsed.assign(table.inputs.size(), false);
        for (auto& name : pulse_names) {
          bool found = false;
          for (size_t column = 0; column < table.inputs.size(); column++)
            if (table.inputs[column] == name) {
              table.pulsed[column] = true;
              found = true;
            }
          if (!found)
            fail("pulse pin " + name + " is not an input column");
        }
      } else if (first != "period" && first != "strobe") {
        fail("unknown keyword " + first);
      }
      continue;
    }
    if (first == "end") {
      ended = true;
      continue;
    }
    std::string row = first;
    std::string word;
    while (words >> word)
      row += word;
    if (row.size() != table.inputs.size() + table.outputs.size())
      fail("row has " + std::to_string(row.size()) + " columns");
    for (size_t column = 0; column < row.size(); column++) {
      char value = row[column];
      bool input = column < table.inputs.size();
      if ((input && value != '0' && value != '1') ||
          (!input && value != 'L' && value != 'H' && value != 'X' && value != 'Z'))
        fail(std::string("bad value '") + value + "'");
    }
    table.rows.push_back(row);
    table.row_text.push_back(line);
  }
  if (!ended)
    throw std::runtime_error(path + ": no end line");
  return table;
}

CycleSim::CycleSim(const Model& model, const CycleTable& table) : model_(model), table_(table) {
  for (auto& name : table.inputs)
    column_port_.push_back(model.input_port(name));
  for (auto& name : table.outputs)
    column_output_.push_back(model.output_port(name));
  if (column_port_.size() != model.inputs.size())
    throw std::runtime_error("the pattern file does not drive every input");
  faults_.assign(model.instances.size(), {});
  faulty_.assign(model.instances.size(), 0);
  restrict({}, {});
  reset_state();

  // SCAN FLOPS
  // A scan flop whose Liberty functions match the usual mux-scan flop with clear is updated
  // directly, which the shift simulation spends most of its time on.
  scan_pins_.assign(model.flops.size(), ScanPins{-1, -1, -1, -1, -1});
  for (size_t index = 0; index < model.flops.size(); index++) {
    int instance = model.flops[index];
    const CellType& type = model.type_of(instance);
    ScanPins pins{-1, -1, -1, -1, -1};
    for (int pin = 1; pin <= type.inputs; pin++) {
      const std::string& name = type.pins[pin];
      int* slot = name == "CLK" ? &pins.clock : name == "D" ? &pins.data : name == "SCD" ? &pins.scan_data
                : name == "SCE" ? &pins.scan_enable : name == "RESET_B" ? &pins.reset : nullptr;
      if (slot)
        *slot = pin - 1;
    }
    if (type.inputs != 5 || pins.clock < 0 || pins.data < 0 || pins.scan_data < 0 || pins.scan_enable < 0 ||
        pins.reset < 0 || !type.preset.empty())
      continue;
    bool same = true;
    for (int combination = 0; combination < 32 && same; combination++) {
      Word inputs[5];
      for (int pin = 0; pin < 5; pin++)
        inputs[pin] = word_constant((combination >> pin) & 1);
      Word state = word_constant(0);
      auto bit = [&](int pin) { return (combination >> pin) & 1; };
      int next = bit(pins.scan_enable) ? bit(pins.scan_data) : bit(pins.data);
      same = (run(type.clock, inputs, state).one & 1) == static_cast<uint64_t>(bit(pins.clock)) &&
             (run(type.next, inputs, state).one & 1) == static_cast<uint64_t>(next) &&
             (run(type.clear, inputs, state).one & 1) == static_cast<uint64_t>(!bit(pins.reset));
    }
    if (same)
      scan_pins_[index] = pins;
  }
}

void CycleSim::restrict(const std::vector<int>& logic, const std::vector<int>& flops) {
  logic_ = logic.empty() ? model_.order : logic;
  if (flops.empty()) {
    flop_list_.resize(model_.flops.size());
    for (size_t index = 0; index < flop_list_.size(); index++)
      flop_list_[index] = static_cast<int>(index);
  } else {
    flop_list_ = flops;
  }
}

void CycleSim::reset_state() {
  values_.assign(model_.net_names.size(), Word{0, 0});
  values_[0] = word_constant(0);
  values_[1] = word_constant(1);
  state_.assign(model_.instances.size(), Word{0, 0});
  clock_.assign(model_.flops.size(), Word{0, 0});
  next_.assign(model_.flops.size(), Word{0, 0});
}

void CycleSim::inject(const std::vector<InjectedFault>& faults) {
  for (size_t index = 0; index < faults_.size(); index++)
    if (faulty_[index]) {
      faults_[index].clear();
      faulty_[index] = 0;
    }
  for (auto& fault : faults) {
    faults_[fault.instance].push_back(fault);
    faulty_[fault.instance] = 1;
  }
}

void CycleSim::set_input(int port, Word value) { values_[model_.inputs[port].net] = value; }

void CycleSim::gather(int instance, Word* inputs) {
  const int* nets = model_.input_nets.data() + model_.input_start[instance];
  int count = model_.input_start[instance + 1] - model_.input_start[instance];
  for (int pin = 0; pin < count; pin++)
    inputs[pin] = nets[pin] >= 0 ? values_[nets[pin]] : Word{0, 0};
  if (faulty_[instance])
    for (auto& fault : faults_[instance])
      if (fault.pin > 0 && fault.pin <= count)
        inputs[fault.pin - 1] = word_force(inputs[fault.pin - 1], fault.mask, fault.value);
}

Word CycleSim::evaluate(int instance, const Program& program, Word state) {
  Word inputs[8];
  gather(instance, inputs);
  return run(program, inputs, state);
}

static Word force_pin(const std::vector<InjectedFault>& faults, int pin, Word value) {
  for (auto& fault : faults)
    if (fault.pin == pin)
      value = word_force(value, fault.mask, fault.value);
  return value;
}

// A register's outputs follow its stored value, each with its own faults, so that a fault on Q
// leaves Q_N and the stored value alone.
bool CycleSim::write_outputs(int instance, Word state) {
  bool changed = false;
  auto write = [&](int net, Word value) {
    changed |= !word_equal(values_[net], value);
    values_[net] = value;
  };
  state_[instance] = state;
  int output = model_.output_net[instance];
  if (output >= 0)
    write(output, faulty_[instance] ? force_pin(faults_[instance], 0, state) : state);
  int first = model_.extra_start[instance];
  int inputs = model_.input_count(instance);
  for (int extra = first; extra < model_.extra_start[instance + 1]; extra++) {
    int net = model_.extra_nets[extra];
    if (net < 0)
      continue;
    Word value = word_not(state);
    write(net, faulty_[instance] ? force_pin(faults_[instance], 1 + inputs + extra - first, value) : value);
  }
  return changed;
}

void CycleSim::set_state(int instance, Word value) { write_outputs(instance, value); }

void CycleSim::settle() {
  Word* values = values_.data();
  for (int instance : logic_) {
    int output = model_.output_net[instance];
    if (output < 0 && !model_.has_extras(instance))
      continue;
    Word inputs[8];
    gather(instance, inputs);
    if (model_.kind[instance] == static_cast<uint8_t>(Kind::comb)) {
      Word result = model_.evaluate_field(instance, Model::F_OUT, inputs, Word{0, 0});
      values[output] = faulty_[instance] ? force_pin(faults_[instance], 0, result) : result;
      continue;
    }
    Word held = state_[instance];
    Word enable = model_.evaluate_field(instance, Model::F_ENABLE, inputs, held);
    Word data = model_.evaluate_field(instance, Model::F_DATA, inputs, held);
    Word result = word_select(enable.one, data, held);
    uint64_t unknown = ~enable.zero & ~enable.one;
    result = word_select(unknown, word_merge(held, data), result);
    if (model_.has_field(instance, Model::F_CLEAR))
      result = word_apply(result, model_.evaluate_field(instance, Model::F_CLEAR, inputs, held), 0);
    if (model_.kind[instance] == static_cast<uint8_t>(Kind::gate)) {
      state_[instance] = result;
      Word out = model_.evaluate_field(instance, Model::F_OUT, inputs, result);
      values[output] = faulty_[instance] ? force_pin(faults_[instance], 0, out) : out;
    } else {
      write_outputs(instance, result);
    }
  }
}

// Edges use the data settled before the clock changed; the clear acts on its level.
bool CycleSim::update_flops() {
  std::vector<std::pair<int, Word>>& changes = changes_;
  changes.clear();
  bool changed = false;
  for (int index : flop_list_) {
    int instance = model_.flops[index];
    Word state = state_[instance];
    Word inputs[8];
    gather(instance, inputs);
    const ScanPins& pins = scan_pins_[index];
    Word clock;
    Word data;
    if (pins.clock >= 0) {
      clock = inputs[pins.clock];
      Word enable = inputs[pins.scan_enable];
      data = word_or(word_and(enable, inputs[pins.scan_data]), word_and(word_not(enable), inputs[pins.data]));
    } else {
      clock = model_.evaluate_field(instance, Model::F_CLOCK, inputs, state);
      data = model_.evaluate_field(instance, Model::F_NEXT, inputs, state);
    }
    uint64_t rising = clock_[index].zero & clock.one;
    uint64_t maybe = ~clock_[index].one & ~clock.zero & ~rising;
    Word result = word_select(rising, next_[index], state);
    result = word_select(maybe, word_merge(state, next_[index]), result);
    if (pins.clock >= 0)
      result = word_apply(result, word_not(inputs[pins.reset]), 0);
    else if (model_.has_field(instance, Model::F_CLEAR))
      result = word_apply(result, model_.evaluate_field(instance, Model::F_CLEAR, inputs, state), 0);
    if (model_.has_field(instance, Model::F_PRESET))
      result = word_apply(result, model_.evaluate_field(instance, Model::F_PRESET, inputs, state), 1);
    clock_[index] = clock;
    next_[index] = data;
    if (!word_equal(result, state) || faulty_[instance])
      changes.emplace_back(instance, result);
  }
  for (auto& [instance, value] : changes)
    changed |= write_outputs(instance, value);
  return changed;
}

void CycleSim::step() {
  settle();
  for (int round = 0; round < 16; round++) {
    if (!update_flops())
      return;
    settle();
  }
  throw std::runtime_error("the registers do not settle");
}

void CycleSim::prime(int row) {
  const std::string& text = table_.rows[row];
  for (size_t column = 0; column < table_.inputs.size(); column++)
    set_input(column_port_[column], word_constant(text[column] == '1' && !table_.pulsed[column]));
  settle();
  for (int index : flop_list_) {
    int instance = model_.flops[index];
    clock_[index] = flop_field(instance, Model::F_CLOCK);
    next_[index] = flop_field(instance, Model::F_NEXT);
  }
}

Word CycleSim::flop_field(int instance, int field) {
  Word inputs[8];
  gather(instance, inputs);
  return model_.evaluate_field(instance, field, inputs, state_[instance]);
}

int CycleSim::output_column(const std::string& port) const {
  for (size_t column = 0; column < table_.outputs.size(); column++)
    if (table_.outputs[column] == port)
      return static_cast<int>(column);
  return -1;
}

uint64_t CycleSim::apply(int first, int last, long* strobes, long* mismatches, std::string* first_mismatch,
                         uint64_t stop_when, std::vector<uint64_t>* per_output) {
  uint64_t detected = 0;
  if (per_output)
    per_output->assign(table_.outputs.size(), 0);
  size_t inputs = table_.inputs.size();
  for (int row = first; row < last; row++) {
    const std::string& text = table_.rows[row];
    bool pulses = false;
    for (size_t column = 0; column < inputs; column++) {
      int bit = text[column] == '1';
      if (table_.pulsed[column]) {
        pulses |= bit;
        bit = 0;
      }
      set_input(column_port_[column], word_constant(bit));
    }
    step();

    // STROBE
    for (size_t column = 0; column < table_.outputs.size(); column++) {
      char expected = text[inputs + column];
      if (expected == 'X')
        continue;
      const Port& port = model_.outputs[column_output_[column]];
      Word value = values_[port.net];
      Word enable = port.enable >= 0 ? values_[port.enable] : word_constant(1);
      uint64_t wrong;
      bool lane_wrong;
      if (expected == 'Z') {
        wrong = enable.one;
        lane_wrong = !(enable.zero & 1);
      } else {
        uint64_t want_one = expected == 'H';
        wrong = enable.one & (want_one ? value.zero : value.one);
        lane_wrong = !((enable.one & 1) && ((want_one ? value.one : value.zero) & 1));
      }
      detected |= wrong;
      if (per_output)
        (*per_output)[column] |= wrong;
      if (strobes)
        (*strobes)++;
      if (lane_wrong && mismatches) {
        if (*mismatches == 0 && first_mismatch)
          *first_mismatch = "row " + std::to_string(row) + " " + table_.outputs[column] + " expected " + expected +
                            " got " + ((enable.zero & 1) ? "Z" : (value.one & 1) ? "1" : (value.zero & 1) ? "0" : "X");
        (*mismatches)++;
      }
    }

    if (stop_when && (detected & stop_when) == stop_when)
      return detected;

    // PULSES
    if (pulses) {
      for (size_t column = 0; column < inputs; column++)
        if (table_.pulsed[column] && text[column] == '1')
          set_input(column_port_[column], word_constant(1));
      step();
      for (size_t column = 0; column < inputs; column++)
        if (table_.pulsed[column] && text[column] == '1')
          set_input(column_port_[column], word_constant(0));
      step();
    }
  }
  return detected;
}

}  // namespace atpg
