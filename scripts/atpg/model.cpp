// Reader of the model file written by build_model.py, with levels and loads.
#include "model.hpp"

#include <algorithm>
#include <fstream>
#include <sstream>

namespace atpg {

Word run(const int* code, int length, const Word* inputs, Word state) {
  Word stack[16];  // NOLINT: filled before read
  int top = 0;
  for (int position = 0; position < length; position++) {
    int token = code[position];
    switch (token) {
      case T_ZERO: stack[top++] = word_constant(0); break;
      case T_ONE: stack[top++] = word_constant(1); break;
      case T_STATE: stack[top++] = state; break;
      case T_NOT: stack[top - 1] = word_not(stack[top - 1]); break;
      case T_AND: top--; stack[top - 1] = word_and(stack[top - 1], stack[top]); break;
      case T_OR: top--; stack[top - 1] = word_or(stack[top - 1], stack[top]); break;
      case T_XOR: top--; stack[top - 1] = word_xor(stack[top - 1], stack[top]); break;
      default: stack[top++] = inputs[token]; break;
    }
  }
  return stack[0];
}

int Model::input_port(const std::string& name) const {
  for (size_t index = 0; index < inputs.size(); index++)
    if (inputs[index].name == name)
      return static_cast<int>(index);
  throw std::runtime_error("no input port " + name);
}

int Model::output_port(const std::string& name) const {
  for (size_t index = 0; index < outputs.size(); index++)
    if (outputs[index].name == name)
      return static_cast<int>(index);
  throw std::runtime_error("no output port " + name);
}

static Program compile(std::istringstream& words, int inputs) {
  Program program;
  std::string word;
  int depth = 0;
  while (words >> word) {
    if (word == "-")
      return Program{};
    if (word == "0") {
      program.code.push_back(T_ZERO);
      depth++;
    } else if (word == "1") {
      program.code.push_back(T_ONE);
      depth++;
    } else if (word == "q") {
      program.code.push_back(T_STATE);
      depth++;
    } else if (word == "!") {
      program.code.push_back(T_NOT);
    } else if (word == "&" || word == "|" || word == "^") {
      program.code.push_back(word == "&" ? T_AND : word == "|" ? T_OR : T_XOR);
      depth--;
    } else if (word[0] == 'p') {
      int pin = std::stoi(word.substr(1));
      if (pin < 0 || pin >= inputs)
        throw std::runtime_error("function token " + word + " is out of range");
      program.code.push_back(pin);
      depth++;
    } else {
      throw std::runtime_error("unknown function token " + word);
    }
    if (depth < 1 && word != "!")
      throw std::runtime_error("malformed function");
    if (depth > 15)
      throw std::runtime_error("function too deep");
  }
  if (depth != 1)
    throw std::runtime_error("malformed function");
  return program;
}

Model read_model(const std::string& path) {
  std::ifstream file(path);
  if (!file)
    throw std::runtime_error("cannot read " + path);
  Model model;
  std::string line;
  int line_number = 0;
  bool ended = false;
  std::map<int, int> chain_lengths;
  while (std::getline(file, line)) {
    line_number++;
    std::istringstream words(line);
    std::string key;
    if (!(words >> key))
      continue;
    try {
      if (key == "model") {
        int version = 0;
        words >> version;
        if (version != 2)
          throw std::runtime_error("model version " + std::to_string(version));
      } else if (key == "types") {
        int count = 0;
        words >> count;
        model.types.resize(count);
      } else if (key == "type") {
        int id = 0;
        std::string kind;
        CellType type;
        words >> id >> type.name >> kind >> type.inputs;
        type.kind = kind == "comb" ? Kind::comb : kind == "ff" ? Kind::flop : kind == "gate" ? Kind::gate : Kind::latch;
        if (kind != "comb" && kind != "ff" && kind != "latch" && kind != "gate")
          throw std::runtime_error("unknown cell kind " + kind);
        for (int pin = 0; pin <= type.inputs; pin++) {
          std::string name;
          words >> name;
          type.pins.push_back(name);
        }
        model.types.at(id) = type;
      } else if (key == "extra") {
        int id = 0;
        std::string pin;
        std::string sense;
        words >> id >> pin >> sense;
        CellType& type = model.types.at(id);
        if (sense != "inverted" || type.kind == Kind::comb || type.kind == Kind::gate)
          throw std::runtime_error("an extra output must be the inverted state of a register");
        type.pins.push_back(pin);
        type.extras++;
      } else if (key == "gatepins") {
        int id = 0;
        std::string roles[3];
        words >> id >> roles[0] >> roles[1] >> roles[2];
        CellType& type = model.types.at(id);
        int* slots[3] = {&type.clock_pin, &type.enable_pin, &type.test_pin};
        for (int role = 0; role < 3; role++)
          if (roles[role] != "-") {
            *slots[role] = std::stoi(roles[role]);
            if (*slots[role] < 0 || *slots[role] >= type.inputs)
              throw std::runtime_error("gate pin out of range");
          }
      } else if (key == "fn") {
        int id = 0;
        std::string field;
        words >> id >> field;
        CellType& type = model.types.at(id);
        Program program = compile(words, type.inputs);
        if (field == "out") type.out = program;
        else if (field == "next_state") type.next = program;
        else if (field == "clocked_on") type.clock = program;
        else if (field == "clear") type.clear = program;
        else if (field == "preset") type.preset = program;
        else if (field == "data_in") type.data = program;
        else if (field == "enable") type.enable = program;
        else throw std::runtime_error("unknown function field " + field);
      } else if (key == "nets") {
        int count = 0;
        words >> count;
        model.net_names.assign(count, "");
        model.net_names[0] = "1'b0";
        model.net_names[1] = "1'b1";
      } else if (key == "net") {
        int id = 0;
        words >> id;
        words >> model.net_names.at(id);
      } else if (key == "insts") {
        int count = 0;
        words >> count;
        model.instances.resize(count);
      } else if (key == "inst") {
        int id = 0;
        Instance instance;
        words >> id >> instance.type >> instance.name;
        int pins = static_cast<int>(model.types.at(instance.type).pins.size());
        for (int pin = 0; pin < pins; pin++) {
          int net = -2;
          words >> net;
          if (net < -1 || net >= static_cast<int>(model.net_names.size()))
            throw std::runtime_error("bad net number");
          instance.nets.push_back(net);
        }
        model.instances.at(id) = instance;
      } else if (key == "input") {
        Port port;
        words >> port.net >> port.name;
        model.inputs.push_back(port);
      } else if (key == "output") {
        Port port;
        words >> port.name >> port.net >> port.enable;
        model.outputs.push_back(port);
      } else if (key == "xsource" || key == "sink") {
        int net = 0;
        std::string label;
        words >> net >> label;
        (key == "xsource" ? model.macro_outputs : model.macro_inputs).emplace_back(net, label);
      } else if (key == "scanin") {
        int chain = 0;
        std::string port;
        words >> chain >> port;
        if (chain >= static_cast<int>(model.chains.size()))
          model.chains.resize(chain + 1);
        model.chains[chain].scan_in = port;
      } else if (key == "scanout") {
        int chain = 0;
        std::string port;
        int parity = 0;
        words >> chain >> port >> parity;
        model.chains.at(chain).scan_out = port;
        model.chains.at(chain).out_parity = parity;
      } else if (key == "element") {
        int chain = 0;
        int position = 0;
        std::string kind;
        ChainElement element;
        words >> chain >> position >> element.bit >> element.instance >> kind >> element.parity;
        Chain& target = model.chains.at(chain);
        if (position != static_cast<int>(target.elements.size()))
          throw std::runtime_error("chain positions out of order");
        if (kind == "flop" && element.bit != target.length)
          throw std::runtime_error("chain bits out of order");
        if (kind == "flop")
          target.length++;
        target.elements.push_back(element);
      } else if (key == "pins") {
        words >> model.connected_pins >> model.unconnected_pins;
      } else if (key == "end") {
        ended = true;
      } else {
        throw std::runtime_error("unknown line " + key);
      }
      if (words.fail() && key != "fn")
        throw std::runtime_error("short line");
    } catch (const std::exception& error) {
      throw std::runtime_error(path + ":" + std::to_string(line_number) + ": " + error.what());
    }
  }
  if (!ended)
    throw std::runtime_error(path + ": no end line");
  for (const CellType& type : model.types)
    if (type.kind == Kind::gate && (type.clock_pin < 0 || type.enable_pin < 0 || type.data.empty() ||
                                    type.enable.empty() || type.out.empty()))
      throw std::runtime_error(path + ": clock gate " + type.name + " lacks its pins or functions");

  // DRIVERS AND LOADS
  size_t nets = model.net_names.size();
  model.driver.assign(nets, D_NONE);
  model.driver_pin.assign(nets, -1);
  model.input_of_net.assign(nets, -1);
  model.loads.assign(nets, {});
  model.other_loads.assign(nets, 0);
  model.driver[0] = D_CONSTANT;
  model.driver[1] = D_CONSTANT;
  for (size_t index = 0; index < model.inputs.size(); index++) {
    model.driver[model.inputs[index].net] = D_INPUT;
    model.input_of_net[model.inputs[index].net] = static_cast<int>(index);
  }
  for (auto& [net, label] : model.macro_outputs)
    model.driver[net] = D_MACRO;
  for (auto& [net, label] : model.macro_inputs)
    model.other_loads[net]++;
  for (auto& port : model.outputs) {
    model.other_loads[port.net]++;
    if (port.enable >= 0)
      model.other_loads[port.enable]++;
  }
  model.pin_base.resize(model.instances.size());
  model.flop_index.assign(model.instances.size(), -1);
  model.gate_index.assign(model.instances.size(), -1);
  for (size_t index = 0; index < model.instances.size(); index++) {
    const Instance& instance = model.instances[index];
    const CellType& type = model.type_of(static_cast<int>(index));
    model.pin_base[index] = model.pins;
    model.pins += static_cast<long>(instance.nets.size());
    for (size_t pin = 0; pin < instance.nets.size(); pin++) {
      int net = instance.nets[pin];
      if (net < 0)
        continue;
      if (pin > 0 && static_cast<int>(pin) <= type.inputs) {
        model.loads[net].push_back(Load{static_cast<int>(index), static_cast<int>(pin)});
        continue;
      }
      if (model.driver[net] != D_NONE)
        throw std::runtime_error("net " + model.net_names[net] + " has more than one driver");
      model.driver[net] = static_cast<int>(index);
      model.driver_pin[net] = static_cast<int>(pin);
    }
    if (type.kind == Kind::flop) {
      model.flop_index[index] = static_cast<int>(model.flops.size());
      model.flops.push_back(static_cast<int>(index));
    }
    if (type.kind == Kind::gate) {
      model.gate_index[index] = static_cast<int>(model.gates.size());
      model.gates.push_back(static_cast<int>(index));
    }
  }

  // LEVELS
  // Flops cut the netlist. Latches and clock gates are levelled with the logic, as their data is
  // acyclic here.
  model.level.assign(model.instances.size(), -1);
  std::vector<int> pending(model.instances.size(), 0);
  std::vector<int> ready;
  for (size_t index = 0; index < model.instances.size(); index++) {
    if (model.type_of(static_cast<int>(index)).kind == Kind::flop)
      continue;
    int count = 0;
    for (int pin = 1; pin <= model.type_of(static_cast<int>(index)).inputs; pin++) {
      int net = model.instances[index].nets[pin];
      if (net >= 0 && model.driver[net] >= 0 && model.type_of(model.driver[net]).kind != Kind::flop)
        count++;
    }
    pending[index] = count;
    if (count == 0)
      ready.push_back(static_cast<int>(index));
  }
  for (int instance : ready)
    model.level[instance] = 0;
  size_t position = 0;
  while (position < ready.size()) {
    int instance = ready[position++];
    model.order.push_back(instance);
    const Instance& cell = model.instances[instance];
    for (size_t pin = 0; pin < cell.nets.size(); pin++) {
      int output = cell.nets[pin];
      if (output < 0 || (pin > 0 && static_cast<int>(pin) <= model.type_of(instance).inputs))
        continue;
      for (const Load& load : model.loads[output]) {
        if (model.type_of(load.instance).kind == Kind::flop)
          continue;
        model.level[load.instance] = std::max(model.level[load.instance], model.level[instance] + 1);
        if (--pending[load.instance] == 0)
          ready.push_back(load.instance);
      }
    }
  }
  size_t combinational = 0;
  for (size_t index = 0; index < model.instances.size(); index++)
    if (model.type_of(static_cast<int>(index)).kind != Kind::flop)
      combinational++;
  if (model.order.size() != combinational)
    throw std::runtime_error("the logic between registers has a loop");
  std::stable_sort(model.order.begin(), model.order.end(),
                   [&](int left, int right) { return model.level[left] < model.level[right]; });
  for (int instance : model.order)
    model.levels = std::max(model.levels, model.level[instance] + 1);
  for (int flop : model.flops)
    model.level[flop] = model.levels;
  model.flatten();
  return model;
}

void Model::flatten() {
  size_t count = instances.size();
  input_start.assign(count + 1, 0);
  input_nets.clear();
  extra_start.assign(count + 1, 0);
  extra_nets.clear();
  output_net.assign(count, -1);
  kind.assign(count, 0);
  code_start.assign(count * FIELDS, 0);
  code_length.assign(count * FIELDS, 0);
  codes.clear();
  std::vector<int> type_start(types.size() * FIELDS, 0);
  std::vector<int> type_length(types.size() * FIELDS, 0);
  for (size_t type = 0; type < types.size(); type++) {
    const Program* fields[FIELDS] = {&types[type].out, &types[type].next, &types[type].clock, &types[type].clear,
                                     &types[type].preset, &types[type].data, &types[type].enable};
    for (int field = 0; field < FIELDS; field++) {
      type_start[type * FIELDS + field] = static_cast<int>(codes.size());
      type_length[type * FIELDS + field] = static_cast<int>(fields[field]->code.size());
      codes.insert(codes.end(), fields[field]->code.begin(), fields[field]->code.end());
    }
  }
  for (size_t index = 0; index < count; index++) {
    const Instance& instance = instances[index];
    int inputs = types[instance.type].inputs;
    input_start[index] = static_cast<int>(input_nets.size());
    input_nets.insert(input_nets.end(), instance.nets.begin() + 1, instance.nets.begin() + 1 + inputs);
    extra_start[index] = static_cast<int>(extra_nets.size());
    extra_nets.insert(extra_nets.end(), instance.nets.begin() + 1 + inputs, instance.nets.end());
    output_net[index] = instance.nets[0];
    kind[index] = static_cast<uint8_t>(types[instance.type].kind);
    for (int field = 0; field < FIELDS; field++) {
      code_start[index * FIELDS + field] = type_start[instance.type * FIELDS + field];
      code_length[index * FIELDS + field] = type_length[instance.type * FIELDS + field];
    }
  }
  input_start[count] = static_cast<int>(input_nets.size());
  extra_start[count] = static_cast<int>(extra_nets.size());
}

}  // namespace atpg
