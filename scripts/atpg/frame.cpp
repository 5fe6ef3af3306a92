// Capture frame: good simulation of a block, single-fault propagation and the SAT search.
#include "frame.hpp"

#include <algorithm>
#include <stdexcept>

namespace atpg {

const char* const KIND_NAMES[KINDS] = {"clk", "adc_clk", "rst_n"};

static constexpr Word UNKNOWN{0, 0};

// FRAME SEMANTICS
// A latch is transparent or unknown, because its stored value is never loaded by the tester. A
// clock gate's latch is transparent while the test clock is low, as it is in the frame.
Word Frame::evaluate_logic(int instance, const Word* inputs, Word* state) const {
  if (model->kind[instance] == static_cast<uint8_t>(Kind::comb))
    return model->evaluate_field(instance, Model::F_OUT, inputs, UNKNOWN);
  Word enable = model->evaluate_field(instance, Model::F_ENABLE, inputs, UNKNOWN);
  Word data = model->evaluate_field(instance, Model::F_DATA, inputs, UNKNOWN);
  Word result = word_select(enable.one, data, UNKNOWN);
  if (model->has_field(instance, Model::F_CLEAR)) {
    Word clear = model->evaluate_field(instance, Model::F_CLEAR, inputs, UNKNOWN);
    result = word_and(word_not(clear), result);
  }
  if (state)
    *state = result;
  if (model->kind[instance] == static_cast<uint8_t>(Kind::gate))
    return model->evaluate_field(instance, Model::F_OUT, inputs, result);
  return result;
}

// The value that the flop holds after the capture cycle, as the unload shows it.
Word Frame::observe(int instance, const Word* inputs, Word state, Word capture) const {
  Word result = state;
  if (capture.one || (~capture.zero & ~capture.one)) {
    Word next = model->evaluate_field(instance, Model::F_NEXT, inputs, state);
    result = word_select(capture.one, next, state);
    result = word_select(~capture.zero & ~capture.one, word_merge(next, state), result);
  }
  if (model->has_field(instance, Model::F_CLEAR))
    result = word_and(word_not(model->evaluate_field(instance, Model::F_CLEAR, inputs, state)), result);
  if (model->has_field(instance, Model::F_PRESET))
    result = word_or(model->evaluate_field(instance, Model::F_PRESET, inputs, state), result);
  return result;
}

// A register's state as its outputs show it in the frame.
template <typename Value> static Word register_state(const Model& model, int instance, Value value) {
  int output = model.output_net[instance];
  if (output >= 0)
    return value(output);
  for (int extra = model.extra_start[instance]; extra < model.extra_start[instance + 1]; extra++)
    if (model.extra_nets[extra] >= 0)
      return word_not(value(model.extra_nets[extra]));
  return UNKNOWN;
}

static void gather(const Model& model, const std::vector<Word>& values, int instance, Word* inputs) {
  const int* nets = model.input_nets.data() + model.input_start[instance];
  int count = model.input_start[instance + 1] - model.input_start[instance];
  for (int pin = 0; pin < count; pin++)
    inputs[pin] = nets[pin] >= 0 ? values[nets[pin]] : UNKNOWN;
}

void simulate_block(const Frame& frame, const std::vector<const Pattern*>& patterns, int scan_cells, Block& block) {
  const Model& model = *frame.model;
  size_t nets = model.net_names.size();
  block.net.assign(nets, UNKNOWN);
  block.valid = patterns.size() >= 64 ? ~0ull : ((1ull << patterns.size()) - 1);
  for (size_t net = 0; net < nets; net++) {
    switch (frame.source[net]) {
      case S_FIXED:
        block.net[net] = frame.fixed[net];
        break;
      case S_SCAN:
      case S_FREE: {
        uint64_t ones = 0;
        int index = frame.source_index[net];
        for (size_t lane = 0; lane < patterns.size(); lane++) {
          uint8_t bit = frame.source[net] == S_SCAN ? patterns[lane]->loads[index] : patterns[lane]->free[index];
          ones |= static_cast<uint64_t>(bit ^ frame.source_invert[net]) << lane;
        }
        block.net[net] = Word{~ones, ones};
        break;
      }
      default:
        break;
    }
  }
  block.gate_state.assign(model.gates.size(), UNKNOWN);
  Word inputs[8];
  for (int instance : model.order) {
    gather(model, block.net, instance, inputs);
    Word state;
    Word result = frame.evaluate_logic(instance, inputs, &state);
    int output = model.output_net[instance];
    if (output >= 0)
      block.net[output] = result;
    for (int extra = model.extra_start[instance]; extra < model.extra_start[instance + 1]; extra++)
      if (model.extra_nets[extra] >= 0)
        block.net[model.extra_nets[extra]] = word_not(result);
    if (model.gate_index[instance] >= 0)
      block.gate_state[model.gate_index[instance]] = state;
  }
  block.observed.assign(scan_cells, UNKNOWN);
  for (size_t flop = 0; flop < model.flops.size(); flop++) {
    int cell = frame.scan_flop[flop];
    if (cell < 0)
      continue;
    int instance = model.flops[flop];
    gather(model, block.net, instance, inputs);
    Word state = register_state(model, instance, [&](int net) { return block.net[net]; });
    Word capture = frame.capture_word(static_cast<int>(flop), [&](int gate) { return block.gate_state[gate]; });
    block.observed[cell] = frame.observe(instance, inputs, state, capture);
  }
  block.outputs.clear();
  for (int port : frame.measured)
    block.outputs.push_back(block.net[model.outputs[port].net]);
}

// FAULT PROPAGATION
FaultSimulator::FaultSimulator(const Model& model)
    : model_(model),
      value_(model.net_names.size(), UNKNOWN),
      stamp_(model.net_names.size(), 0),
      queued_(model.instances.size(), 0),
      bucket_(model.levels + 1),
      gate_value_(model.gates.size(), UNKNOWN),
      gate_stamp_(model.gates.size(), 0) {}

uint64_t FaultSimulator::detect(const Frame& frame, const Block& block, const Fault& fault) {
  epoch_++;
  const Model& model = model_;
  uint64_t detected = 0;
  auto value = [&](int net) { return stamp_[net] == epoch_ ? value_[net] : block.net[net]; };
  auto gate_state = [&](int gate) { return gate_stamp_[gate] == epoch_ ? gate_value_[gate] : block.gate_state[gate]; };
  auto gather_faulty = [&](int instance, Word* inputs) {
    const int* nets = model.input_nets.data() + model.input_start[instance];
    int count = model.input_start[instance + 1] - model.input_start[instance];
    for (int pin = 0; pin < count; pin++)
      inputs[pin] = nets[pin] >= 0 ? value(nets[pin]) : UNKNOWN;
  };
  auto schedule = [&](int net) {
    for (const Load& load : model.loads[net])
      if (queued_[load.instance] != epoch_) {
        queued_[load.instance] = epoch_;
        bucket_[model.level[load.instance]].push_back(load.instance);
      }
    int measured = frame.measured_of_net[net];
    if (measured >= 0)
      detected |= word_differs(block.outputs[measured], value_[net]);
  };
  auto set_net = [&](int net, Word faulty) {
    if (net < 0 || word_equal(faulty, block.net[net]))
      return;
    value_[net] = faulty;
    stamp_[net] = epoch_;
    schedule(net);
  };
  flops_hit_.clear();

  // A logic cell, latch or gate with faulty inputs. A gate whose latched value changes changes
  // the capture of every flop behind it.
  auto evaluate = [&](int instance, const Word* inputs) {
    Word state;
    Word result = frame.evaluate_logic(instance, inputs, &state);
    set_net(model.output_net[instance], result);
    for (int extra = model.extra_start[instance]; extra < model.extra_start[instance + 1]; extra++)
      set_net(model.extra_nets[extra], word_not(result));
    int gate = model.gate_index[instance];
    if (gate < 0 || word_equal(state, block.gate_state[gate]))
      return;
    gate_value_[gate] = state;
    gate_stamp_[gate] = epoch_;
    if (gate < static_cast<int>(frame.gate_flops.size()))
      for (int flop : frame.gate_flops[gate]) {
        int target = model.flops[flop];
        if (queued_[target] != epoch_) {
          queued_[target] = epoch_;
          flops_hit_.push_back(target);
        }
      }
  };
  Word inputs[8];
  bool is_flop = model.kind[fault.instance] == static_cast<uint8_t>(Kind::flop);
  if (model.is_output_pin(fault.instance, fault.pin)) {
    int net = model.instances[fault.instance].nets[fault.pin];
    if (net < 0)
      return 0;
    set_net(net, word_force(block.net[net], ~0ull, fault.value));
  } else if (is_flop) {
    flops_hit_.push_back(fault.instance);
    queued_[fault.instance] = epoch_;
  } else {
    gather(model, block.net, fault.instance, inputs);
    inputs[fault.pin - 1] = word_constant(fault.value);
    evaluate(fault.instance, inputs);
  }
  for (int level = 0; level <= model.levels; level++) {
    std::vector<int>& list = bucket_[level];
    for (size_t position = 0; position < list.size(); position++) {
      int instance = list[position];
      if (model.kind[instance] == static_cast<uint8_t>(Kind::flop)) {
        flops_hit_.push_back(instance);
        continue;
      }
      gather_faulty(instance, inputs);
      evaluate(instance, inputs);
    }
    list.clear();
  }
  for (int instance : flops_hit_) {
    int flop = model.flop_index[instance];
    int cell = frame.scan_flop[flop];
    if (cell < 0)
      continue;
    gather_faulty(instance, inputs);
    if (instance == fault.instance && !model.is_output_pin(instance, fault.pin)) {
      const CellType& type = model.type_of(instance);
      if (type.pins[fault.pin] == "CLK")
        continue;
      inputs[fault.pin - 1] = word_constant(fault.value);
    }
    Word state = register_state(model, instance, value);
    Word capture = frame.capture_word(flop, gate_state);
    detected |= word_differs(block.observed[cell], frame.observe(instance, inputs, state, capture));
  }
  return detected & block.valid;
}

// SAT SEARCH
TestSearch::TestSearch(const Model& model, const std::vector<int>& held_inputs)
    : model_(model), held_inputs_(held_inputs) {
  size_t nets = model.net_names.size();
  good_mark_.assign(nets, 0);
  good_.assign(nets, Pair{FALSE_LIT, FALSE_LIT});
  faulty_mark_.assign(nets, 0);
  faulty_.assign(nets, Pair{FALSE_LIT, FALSE_LIT});
  cone_mark_.assign(model.instances.size(), 0);
  gate_mark_.assign(model.gates.size(), 0);
  gate_good_.assign(model.gates.size(), Pair{FALSE_LIT, FALSE_LIT});
  need_mark_.assign(nets, 0);
  observe_mark_.assign(model.instances.size(), 0);
  output_flag_.assign(nets, 0);
  macro_input_flag_.assign(nets, 0);
  for (const Port& port : model.outputs) {
    output_flag_[port.net] = 1;
    if (port.enable >= 0)
      output_flag_[port.enable] = 1;
  }
  for (auto& [net, label] : model.macro_inputs)
    macro_input_flag_[net] = 1;
  is_held_.assign(model.inputs.size(), 0);
  for (int port : held_inputs)
    is_held_[port] = 1;
}

Lit TestSearch::make_and(Lit left, Lit right) {
  if (left == FALSE_LIT || right == FALSE_LIT || left == negate(right))
    return FALSE_LIT;
  if (left == TRUE_LIT)
    return right;
  if (right == TRUE_LIT || left == right)
    return left;
  if (left > right)
    std::swap(left, right);
  uint64_t key = (static_cast<uint64_t>(left) << 32) | static_cast<uint32_t>(right);
  auto found = and_cache_.find(key);
  if (found != and_cache_.end())
    return found->second;
  Lit result = 2 * solver_->new_var();
  solver_->add_clause({negate(result), left});
  solver_->add_clause({negate(result), right});
  solver_->add_clause({result, negate(left), negate(right)});
  and_cache_[key] = result;
  return result;
}

TestSearch::Pair TestSearch::run_program(int instance, int field, const Pair* inputs, Pair state) {
  int slot = instance * Model::FIELDS + field;
  const int* code = model_.codes.data() + model_.code_start[slot];
  int length = model_.code_length[slot];
  Pair stack[16];
  int top = 0;
  for (int position = 0; position < length; position++) {
    int token = code[position];
    switch (token) {
      case T_ZERO: stack[top++] = Pair{FALSE_LIT, TRUE_LIT}; break;
      case T_ONE: stack[top++] = Pair{TRUE_LIT, FALSE_LIT}; break;
      case T_STATE: stack[top++] = state; break;
      case T_NOT: stack[top - 1] = pair_not(stack[top - 1]); break;
      case T_AND: top--; stack[top - 1] = pair_and(stack[top - 1], stack[top]); break;
      case T_OR: top--; stack[top - 1] = pair_or(stack[top - 1], stack[top]); break;
      case T_XOR: top--; stack[top - 1] = pair_xor(stack[top - 1], stack[top]); break;
      default: stack[top++] = inputs[token]; break;
    }
  }
  return stack[0];
}

TestSearch::Pair TestSearch::logic_pair(int instance, const Pair* inputs, Pair* state) {
  Pair unknown{FALSE_LIT, FALSE_LIT};
  if (model_.kind[instance] == static_cast<uint8_t>(Kind::comb))
    return run_program(instance, Model::F_OUT, inputs, unknown);
  Pair enable = run_program(instance, Model::F_ENABLE, inputs, unknown);
  Pair data = run_program(instance, Model::F_DATA, inputs, unknown);
  // select(enable.one, data, unknown): known only where the latch is transparent
  Pair result{make_and(enable.one, data.one), make_and(enable.one, data.zero)};
  if (model_.has_field(instance, Model::F_CLEAR))
    result = pair_and(pair_not(run_program(instance, Model::F_CLEAR, inputs, unknown)), result);
  if (state)
    *state = result;
  if (model_.kind[instance] == static_cast<uint8_t>(Kind::gate))
    return run_program(instance, Model::F_OUT, inputs, result);
  return result;
}

TestSearch::Pair TestSearch::observe_pair(int instance, const Pair* inputs, Pair state, Pair capture) {
  Pair result = state;
  if (capture.one == TRUE_LIT) {
    result = run_program(instance, Model::F_NEXT, inputs, state);
  } else if (capture.zero != TRUE_LIT) {
    Pair next = run_program(instance, Model::F_NEXT, inputs, state);
    result = Pair{make_or(make_or(make_and(capture.one, next.one), make_and(capture.zero, state.one)),
                          make_and(next.one, state.one)),
                  make_or(make_or(make_and(capture.one, next.zero), make_and(capture.zero, state.zero)),
                          make_and(next.zero, state.zero))};
  }
  if (model_.has_field(instance, Model::F_CLEAR))
    result = pair_and(pair_not(run_program(instance, Model::F_CLEAR, inputs, state)), result);
  if (model_.has_field(instance, Model::F_PRESET))
    result = pair_or(run_program(instance, Model::F_PRESET, inputs, state), result);
  return result;
}

// A scan cell, a free input or a lifted register is one variable, whichever of its outputs is
// read, so that Q and Q_N stay complementary.
TestSearch::Pair TestSearch::source_pair(const Frame& frame, int net, int lift) {
  auto variable = [&](int8_t kind, int64_t key, int index) {
    auto found = source_cache_.find(key);
    Lit literal;
    if (found != source_cache_.end()) {
      literal = found->second;
    } else {
      literal = 2 * solver_->new_var();
      source_cache_[key] = literal;
      if (kind == S_SCAN || kind == S_FREE)
        source_literals_.push_back({literal, CubeBit{kind, index, 0}});
    }
    return frame.source_invert[net] ? Pair{negate(literal), literal} : Pair{literal, negate(literal)};
  };
  int8_t kind = frame.source[net];
  if (kind == S_SCAN || kind == S_FREE)
    return variable(kind, static_cast<int64_t>(kind) << 32 | frame.source_index[net], frame.source_index[net]);
  int driver = model_.driver[net];
  bool lifted = false;
  if (driver == D_INPUT) {
    int port = model_.input_of_net[net];
    lifted = (lift & L_HELD) || ((lift & L_SCAN) && model_.inputs[port].name == "test_en");
  } else if (driver == D_MACRO) {
    lifted = lift & L_SRAM;
  } else if (driver >= 0 && model_.kind[driver] == static_cast<uint8_t>(Kind::flop)) {
    lifted = lift & L_TAP;
  }
  if (lifted) {
    int64_t key = driver >= 0 ? (static_cast<int64_t>(S_LOGIC) << 32 | driver) : (static_cast<int64_t>(S_FIXED) << 32 | net);
    return variable(S_FIXED, key, -1);
  }
  Word value = frame.fixed[net];
  return Pair{(value.one & 1) ? TRUE_LIT : FALSE_LIT, (value.zero & 1) ? TRUE_LIT : FALSE_LIT};
}

TestSearch::Pair TestSearch::good_net(const Frame& frame, int net, int lift) {
  if (good_mark_[net] == epoch_)
    return good_[net];
  Pair result;
  int driver = model_.driver[net];
  if (frame.source[net] != S_LOGIC) {
    result = source_pair(frame, net, lift);
  } else {
    Pair inputs[8];
    int start = model_.input_start[driver];
    int count = model_.input_start[driver + 1] - start;
    for (int pin = 0; pin < count; pin++) {
      int input = model_.input_nets[start + pin];
      inputs[pin] = input >= 0 ? good_net(frame, input, lift) : Pair{FALSE_LIT, FALSE_LIT};
    }
    result = logic_pair(driver, inputs);
    if (model_.driver_pin[net] > 0)
      result = pair_not(result);
  }
  good_mark_[net] = epoch_;
  good_[net] = result;
  return result;
}

// The value that a clock gate latches in the good frame.
TestSearch::Pair TestSearch::good_gate(const Frame& frame, int gate, int lift) {
  if (gate_mark_[gate] == epoch_)
    return gate_good_[gate];
  int instance = model_.gates[gate];
  Pair inputs[8];
  int start = model_.input_start[instance];
  int count = model_.input_start[instance + 1] - start;
  for (int pin = 0; pin < count; pin++) {
    int input = model_.input_nets[start + pin];
    inputs[pin] = input >= 0 ? good_net(frame, input, lift) : Pair{FALSE_LIT, FALSE_LIT};
  }
  Pair state;
  logic_pair(instance, inputs, &state);
  gate_mark_[gate] = epoch_;
  gate_good_[gate] = state;
  return state;
}

Lit TestSearch::differs(Pair good, Pair faulty) {
  if (good.one == faulty.one && good.zero == faulty.zero)
    return FALSE_LIT;
  Lit one_zero = make_and(good.one, faulty.zero);
  Lit zero_one = make_and(good.zero, faulty.one);
  return make_or(one_zero, zero_one);
}

SearchResult TestSearch::run(const Frame& frame, const Fault& fault, int lift, const std::vector<CubeBit>& assumed,
                             int64_t conflict_limit, int cone_limit) {
  SearchResult result;
  Solver solver;
  solver_ = &solver;
  and_cache_.clear();
  source_literals_.clear();
  source_cache_.clear();
  epoch_++;
  const Model& model = model_;
  bool site_is_flop = model.kind[fault.instance] == static_cast<uint8_t>(Kind::flop);

  // FORWARD CONE
  // Logic cells whose output can carry the fault effect, in level order, and what they reach.
  std::vector<int> cone;
  std::vector<int> reached_flops;
  std::vector<int> reached_nets;
  auto reach_flop = [&](int instance) {
    if (cone_mark_[instance] == epoch_)
      return;
    cone_mark_[instance] = epoch_;
    reached_flops.push_back(instance);
  };
  // A gate in the cone reaches the flops behind it through their capture.
  auto add_logic = [&](int instance) {
    cone.push_back(instance);
    int gate = model.gate_index[instance];
    if (gate >= 0 && gate < static_cast<int>(frame.gate_flops.size()))
      for (int flop : frame.gate_flops[gate])
        reach_flop(model.flops[flop]);
  };
  auto visit_net = [&](int net) {
    if (net < 0)
      return;
    reached_nets.push_back(net);
    for (const Load& load : model.loads[net]) {
      if (model.kind[load.instance] == static_cast<uint8_t>(Kind::flop)) {
        reach_flop(load.instance);
        continue;
      }
      if (cone_mark_[load.instance] == epoch_)
        continue;
      cone_mark_[load.instance] = epoch_;
      add_logic(load.instance);
    }
  };
  auto visit_outputs = [&](int instance) {
    visit_net(model.output_net[instance]);
    for (int extra = model.extra_start[instance]; extra < model.extra_start[instance + 1]; extra++)
      visit_net(model.extra_nets[extra]);
  };
  bool output_fault = model.is_output_pin(fault.instance, fault.pin);
  int fault_net = output_fault ? model.instances[fault.instance].nets[fault.pin] : -1;
  if (output_fault) {
    visit_net(fault_net);
  } else if (site_is_flop) {
    reach_flop(fault.instance);
  } else {
    cone_mark_[fault.instance] = epoch_;
    add_logic(fault.instance);
  }
  for (size_t position = 0; position < cone.size(); position++) {
    visit_outputs(cone[position]);
    if (cone_limit > 0 && static_cast<int>(cone.size()) > cone_limit) {
      result.outcome = Search::too_large;
      solver_ = nullptr;
      return result;
    }
  }
  std::sort(cone.begin(), cone.end(), [&](int left, int right) {
    return model.level[left] != model.level[right] ? model.level[left] < model.level[right] : left < right;
  });
  std::sort(reached_flops.begin(), reached_flops.end());

  // FAULTY COPY
  auto faulty_net = [&](int net) -> Pair {
    if (net < 0)
      return Pair{FALSE_LIT, FALSE_LIT};
    if (faulty_mark_[net] == epoch_)
      return faulty_[net];
    return good_net(frame, net, lift);
  };
  auto set_faulty = [&](int net, Pair value) {
    if (net < 0)
      return;
    faulty_mark_[net] = epoch_;
    faulty_[net] = value;
  };
  Pair constant = fault.value ? Pair{TRUE_LIT, FALSE_LIT} : Pair{FALSE_LIT, TRUE_LIT};
  if (output_fault)
    set_faulty(fault_net, constant);
  std::unordered_map<int, Pair> faulty_gates;
  for (int instance : cone) {
    Pair inputs[8];
    int start = model.input_start[instance];
    int count = model.input_start[instance + 1] - start;
    for (int pin = 0; pin < count; pin++)
      inputs[pin] = faulty_net(model.input_nets[start + pin]);
    if (instance == fault.instance && !output_fault)
      inputs[fault.pin - 1] = constant;
    Pair state;
    Pair result = logic_pair(instance, inputs, &state);
    if (model.gate_index[instance] >= 0)
      faulty_gates[model.gate_index[instance]] = state;
    set_faulty(model.output_net[instance], result);
    for (int extra = model.extra_start[instance]; extra < model.extra_start[instance + 1]; extra++)
      set_faulty(model.extra_nets[extra], pair_not(result));
  }

  // OBSERVATION
  std::vector<Lit> observed;
  auto observe_pin = [&](int net, Pair faulty) {
    Lit difference = differs(good_net(frame, net, lift), faulty);
    if (difference != FALSE_LIT)
      observed.push_back(difference);
  };
  for (int instance : reached_flops) {
    int flop = model.flop_index[instance];
    bool scan = frame.scan_flop[flop] >= 0;
    Pair good_inputs[8];
    Pair faulty_inputs[8];
    int start = model.input_start[instance];
    int count = model.input_start[instance + 1] - start;
    for (int pin = 0; pin < count; pin++) {
      int net = model.input_nets[start + pin];
      good_inputs[pin] = net >= 0 ? good_net(frame, net, lift) : Pair{FALSE_LIT, FALSE_LIT};
      faulty_inputs[pin] = faulty_net(net);
    }
    if (instance == fault.instance && !output_fault)
      faulty_inputs[fault.pin - 1] = constant;
    bool direct = scan ? (lift & L_SCAN) : (lift & L_TAP);
    if (direct) {
      for (int pin = 0; pin < count; pin++) {
        Lit difference = differs(good_inputs[pin], faulty_inputs[pin]);
        if (difference != FALSE_LIT)
          observed.push_back(difference);
      }
    }
    if (!scan)
      continue;
    const CellType& type = model.type_of(instance);
    if (instance == fault.instance && !output_fault && type.pins[fault.pin] == "CLK")
      continue;
    int state_net = model.output_net[instance];
    bool inverted_state = false;
    if (state_net < 0)
      for (int extra = model.extra_start[instance]; extra < model.extra_start[instance + 1] && state_net < 0; extra++)
        if (model.extra_nets[extra] >= 0) {
          state_net = model.extra_nets[extra];
          inverted_state = true;
        }
    Pair good_state = state_net >= 0 ? good_net(frame, state_net, lift) : Pair{FALSE_LIT, FALSE_LIT};
    Pair faulty_state = faulty_net(state_net);
    if (inverted_state) {
      good_state = pair_not(good_state);
      faulty_state = pair_not(faulty_state);
    }
    Pair good_capture{frame.capture[flop] ? TRUE_LIT : FALSE_LIT, frame.capture[flop] ? FALSE_LIT : TRUE_LIT};
    Pair faulty_capture = good_capture;
    if (frame.capture[flop])
      for (int gate : frame.flop_gates[flop]) {
        Pair good = good_gate(frame, gate, lift);
        auto found = faulty_gates.find(gate);
        good_capture = pair_and(good_capture, good);
        faulty_capture = pair_and(faulty_capture, found != faulty_gates.end() ? found->second : good);
      }
    Lit difference = differs(observe_pair(instance, good_inputs, good_state, good_capture),
                             observe_pair(instance, faulty_inputs, faulty_state, faulty_capture));
    if (difference != FALSE_LIT)
      observed.push_back(difference);
  }
  // Latch pins are seen directly when the scan constraints are lifted.
  if (lift & L_SCAN)
    for (int instance : cone)
      if (model.kind[instance] == static_cast<uint8_t>(Kind::latch)) {
        int start = model.input_start[instance];
        int count = model.input_start[instance + 1] - start;
        for (int pin = 0; pin < count; pin++) {
          int net = model.input_nets[start + pin];
          if (net >= 0 && faulty_mark_[net] == epoch_)
            observe_pin(net, faulty_[net]);
        }
      }
  for (int net : reached_nets) {
    if (faulty_mark_[net] != epoch_)
      continue;
    if (frame.measured_of_net[net] >= 0 || ((lift & L_HELD) && output_flag_[net]) ||
        ((lift & L_SRAM) && macro_input_flag_[net]))
      observe_pin(net, faulty_[net]);
  }
  result.variables = solver.variables();
  if (observed.empty()) {
    result.outcome = Search::no_path;
    solver_ = nullptr;
    return result;
  }
  solver.add_clause(observed);

  // ASSUMED CUBE
  std::vector<Lit> assumptions;
  if (!assumed.empty()) {
    std::unordered_map<int64_t, int> wanted;
    for (const CubeBit& bit : assumed)
      wanted[static_cast<int64_t>(bit.source) << 32 | bit.index] = bit.value;
    for (auto& [literal, bit] : source_literals_) {
      auto found = wanted.find(static_cast<int64_t>(bit.source) << 32 | bit.index);
      if (found != wanted.end())
        assumptions.push_back(found->second ? literal : negate(literal));
    }
  }
  Result answer = solver.solve(assumptions, conflict_limit);
  if (answer == Result::satisfiable) {
    result.outcome = Search::found;
    for (auto& [literal, bit] : source_literals_) {
      CubeBit assigned = bit;
      assigned.value = solver.model_true(literal) ? 1 : 0;
      result.cube.push_back(assigned);
    }
  } else {
    result.outcome = answer == Result::unsatisfiable ? Search::none : Search::aborted;
  }
  solver_ = nullptr;
  return result;
}

}  // namespace atpg
