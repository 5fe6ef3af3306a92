// Stuck-at test generator for the chip's scan design.
#include "cycles.hpp"
#include "frame.hpp"
#include "model.hpp"

#include <algorithm>
#include <atomic>
#include <chrono>
#include <cstdio>
#include <fstream>
#include <functional>
#include <map>
#include <numeric>
#include <set>
#include <sstream>
#include <thread>

using namespace atpg;

namespace {

// SETTINGS
constexpr int64_t CONSTRAINED_CONFLICTS = 4000;
constexpr int64_t LIFTED_CONFLICTS = 10000;
constexpr int LIFTED_CONE_LIMIT = 4000;  // logic cells in a fault's fanout before the search gives up
constexpr int RANDOM_BLOCKS_MAX = 48;
constexpr int RANDOM_BLOCK_GAIN = 64;  // stop random fill once a block adds fewer detections
constexpr int CHAIN_GROUP_FULL = 400;  // flops whose scan enable a fault reaches before the whole netlist runs
constexpr int SHIFT_PATTERNS = 4;      // patterns whose load and unload shifts are a chain test
const std::vector<std::string> FREE_INPUTS = {
    "adc_a_data[0]", "adc_a_data[1]", "adc_a_data[2]", "adc_a_data[3]", "adc_a_data[4]", "adc_a_data[5]",
    "adc_a_data[6]", "adc_a_data[7]", "adc_a_data[8]", "adc_a_data[9]", "adc_b_data[0]", "adc_b_data[1]",
    "adc_b_data[2]", "adc_b_data[3]", "adc_b_data[4]", "adc_b_data[5]", "adc_b_data[6]", "adc_b_data[7]",
    "adc_b_data[8]", "adc_b_data[9]", "spi_sck", "spi_mosi"};
const std::vector<std::string> MEASURED = {"out_valid", "lock", "irq", "out_clk"};

enum Class : uint8_t { C_NONE, C_DC, C_DT, C_RE, C_AU, C_AB, C_UD, C_UN };
const char* const CLASS_NAMES[] = {"UD", "DC", "DT", "RE", "AU", "AB", "UD", "UN"};

// Which pins of a clock gate a fan-in walk follows
enum GatePins : int { GATE_ALL, GATE_CLOCK, GATE_SHIFT };
enum GateRole : int { ROLE_NONE, ROLE_CLOCK, ROLE_ENABLE, ROLE_TEST };

struct Options {
  std::string model;
  std::string flush;
  std::string raw;
  std::string faults;
  std::string report;
  std::vector<std::string> checks;
  int threads = 4;
  uint64_t seed = 1;
  // How a flop behind a clock gate captures: as its gate's latched enable says, or (to show what
  // goes wrong when the enable is ignored) in every pattern or in none.
  std::string gated_capture = "enable";
};

double now() {
  return std::chrono::duration<double>(std::chrono::steady_clock::now().time_since_epoch()).count();
}

uint64_t mix(uint64_t value) {
  value += 0x9e3779b97f4a7c15ull;
  value = (value ^ (value >> 30)) * 0xbf58476d1ce4e5b9ull;
  value = (value ^ (value >> 27)) * 0x94d049bb133111ebull;
  return value ^ (value >> 31);
}

// Runs body(index, worker) for every index; each index's result must not depend on the worker.
void parallel_for(int count, int threads, const std::function<void(int, int)>& body) {
  if (threads <= 1 || count < 2) {
    for (int index = 0; index < count; index++)
      body(index, 0);
    return;
  }
  std::atomic<int> next{0};
  std::vector<std::thread> workers;
  for (int worker = 0; worker < threads; worker++)
    workers.emplace_back([&, worker] {
      for (int index = next++; index < count; index = next++)
        body(index, worker);
    });
  for (auto& thread : workers)
    thread.join();
}

struct Generator {
  Options options;
  Model model;
  CycleTable flush;
  int flush_start = -1;
  int leave_start = -1;

  // Scan cells, in chain order
  std::vector<int> cell_instance;
  std::vector<std::pair<int, int>> cell_chain_bit;
  std::vector<int> cell_parity;
  int shifts = 0;

  std::vector<int> free_ports;
  std::vector<int> held_ports;
  std::vector<Word> held_value;  // per input port, in the capture row
  Frame frames[KINDS];
  std::vector<Word> entry_state;  // per flop, after scan entry
  std::vector<uint8_t> nonscan_known;

  // Faults
  long fault_count = 0;
  std::vector<int> fault_instance;
  std::vector<int> representative;
  std::vector<int> representatives;
  std::vector<uint8_t> fault_class;  // per representative id
  std::vector<std::string> fault_cause;
  std::vector<int> first_pattern;
  std::vector<int> detections;

  std::vector<Pattern> patterns;
  std::vector<int> untested_after_search;

  // Shift simulation
  struct Reach {
    std::vector<int> scan_enable;  // flops whose scan enable the fault reaches
    std::vector<int> stopped;      // chain elements whose clock it reaches
    std::vector<int> enables;      // enable nets of the gates whose test pin it reaches
    std::vector<int> registers;    // registers off the chains that it reaches
  };
  std::vector<uint8_t> scan_instance;
  std::vector<int> element_chain;     // per instance: chain, or -1 off the chains
  std::vector<int> element_position;  // per instance: position in its chain, scan-out last
  std::vector<int> scan_flop_list;    // flop indices of the scan cells
  std::vector<uint8_t> shift_logic;
  std::vector<int> table_segments;    // end row of each pattern's load and capture, then of the last unload
  std::vector<uint8_t> unused;        // per instance: no output reaches a port or macro
  bool replay_failed = false;
  std::vector<std::string> log_lines;
  std::map<std::string, long> figures;

  // The timing goes to the log only, so that the report repeats exactly.
  void say(const std::string& text, double since = -1.0) {
    std::string timing = since >= 0.0 ? " (" + std::to_string(static_cast<int>(now() - since)) + " s)" : "";
    std::printf("%s%s\n", text.c_str(), timing.c_str());
    std::fflush(stdout);
    log_lines.push_back(text);
  }

  Fault fault_of(int id) const {
    int instance = fault_instance[id / 2];
    return Fault{instance, static_cast<int>(id / 2 - model.pin_base[instance]), id % 2};
  }

  void setup();
  void build_faults();
  void random_phase();
  void deterministic_phase();
  void classify_untested(const std::vector<int>& untested);
  std::string sink_kind(const Fault& fault) const;
  void mark_fanin_logic(std::vector<uint8_t>& marks, std::vector<int>& nets, int gate_pins = GATE_ALL) const;
  int gate_role(int instance, int pin) const;
  Reach reach_of(const Fault& fault) const;
  std::vector<int> run_logic(const std::vector<const Reach*>& reaches) const;
  void prepare_shift(CycleSim& sim, int row, const std::vector<std::pair<int, uint64_t>>& unknown,
                     const std::vector<std::pair<int, uint64_t>>& held, int value) const;
  void chain_test();
  void gate_clock_credit();
  void pattern_shifts();
  CycleTable tester_rows(size_t count);
  void pattern_text(const Block& block, int lane, const Pattern& pattern, int kind, std::string& measure,
                    std::vector<std::string>& loads, std::vector<std::string>& unloads) const;
  void compact_and_grade();
  void write_outputs();
  void check_file(const std::string& path);
  std::vector<uint64_t> simulate_faults(const std::vector<const Pattern*>& block, int kind,
                                        const std::vector<int>& targets);
  template <typename Visit> void for_each_block(Visit visit) const;
};

// Calls visit(begin, kind, pointers) for each run of up to 64 patterns of one capture kind, in
// order, as the simulator takes them.
template <typename Visit> void Generator::for_each_block(Visit visit) const {
  for (size_t begin = 0; begin < patterns.size();) {
    int kind = patterns[begin].kind;
    size_t end = begin;
    while (end < patterns.size() && end - begin < 64 && patterns[end].kind == kind)
      end++;
    std::vector<const Pattern*> pointers;
    for (size_t index = begin; index < end; index++)
      pointers.push_back(&patterns[index]);
    visit(begin, kind, pointers);
    begin = end;
  }
}

// SETUP
void Generator::setup() {
  model = read_model(options.model);
  flush = read_cycle_table(options.flush);
  flush_start = flush.find_label("0011 flush");
  leave_start = flush.find_label("leave");
  if (flush_start < 0 || leave_start < 0)
    throw std::runtime_error("the scan flush file has no '0011 flush' or 'leave' label");
  say("model: " + std::to_string(model.instances.size()) + " standard cells, " + std::to_string(model.flops.size()) +
      " flops, " + std::to_string(model.levels) + " logic levels");

  // SCAN CELLS
  element_chain.assign(model.instances.size(), -1);
  element_position.assign(model.instances.size(), -1);
  scan_instance.assign(model.instances.size(), 0);
  for (size_t chain = 0; chain < model.chains.size(); chain++) {
    const std::vector<ChainElement>& elements = model.chains[chain].elements;
    for (size_t position = 0; position < elements.size(); position++) {
      const ChainElement& element = elements[position];
      element_chain[element.instance] = static_cast<int>(chain);
      element_position[element.instance] = static_cast<int>(position);
      if (element.bit >= 0) {
        cell_instance.push_back(element.instance);
        cell_chain_bit.emplace_back(static_cast<int>(chain), element.bit);
        cell_parity.push_back(element.parity);
        scan_instance[element.instance] = 1;
      }
    }
    shifts = std::max(shifts, model.chains[chain].length);
  }

  // PINS
  for (auto& name : FREE_INPUTS)
    free_ports.push_back(model.input_port(name));
  held_value.assign(model.inputs.size(), Word{0, 0});
  const std::string& last_entry_row = flush.rows[flush_start - 1];
  for (size_t column = 0; column < flush.inputs.size(); column++) {
    int port = model.input_port(flush.inputs[column]);
    int bit = last_entry_row[column] == '1' && !flush.pulsed[column];
    held_value[port] = word_constant(bit);
    if (std::find(free_ports.begin(), free_ports.end(), port) == free_ports.end())
      held_ports.push_back(port);
  }
  held_value[model.input_port("test_en")] = word_constant(0);
  if (!(held_value[model.input_port("rst_n")].one & 1) || !(held_value[model.input_port("trst_n")].one & 1))
    throw std::runtime_error("rst_n and trst_n are not high at the end of scan entry");

  // SCAN ENTRY
  CycleSim entry(model, flush);
  long strobes = 0;
  long mismatches = 0;
  std::string first;
  entry.apply(0, flush_start, &strobes, &mismatches, &first);
  say("scan entry: " + std::to_string(flush_start) + " rows, " + std::to_string(strobes) + " strobes, " +
      std::to_string(mismatches) + " differ from the flush file" + (mismatches ? " (" + first + ")" : ""));
  if (mismatches)
    throw std::runtime_error("the model does not reproduce the scan entry");
  figures["entry_rows"] = flush_start;
  entry_state.resize(model.flops.size());
  for (size_t flop = 0; flop < model.flops.size(); flop++)
    entry_state[flop] = entry.state(model.flops[flop]);

  // CAPTURE CLOCKS
  // A flop captures in a kind when its clock pin rises with that test clock alone and every
  // clock gate open. Lane 0 holds every gate open; each further lane also closes one gate, and a
  // flop whose edge that removes sits behind that gate.
  for (size_t port = 0; port < model.inputs.size(); port++)
    if (std::find(free_ports.begin(), free_ports.end(), static_cast<int>(port)) == free_ports.end())
      entry.set_input(static_cast<int>(port), held_value[port]);
  std::vector<InjectedFault> open;
  for (int gate : model.gates) {
    const CellType& type = model.type_of(gate);
    open.push_back(InjectedFault{gate, 1 + (type.test_pin >= 0 ? type.test_pin : type.enable_pin), 1, ~0ull});
  }
  std::vector<std::vector<uint8_t>> rises(2, std::vector<uint8_t>(model.flops.size(), 0));
  std::vector<std::vector<std::vector<int>>> behind(2, std::vector<std::vector<int>>(model.flops.size()));
  const char* clocks[2] = {"clk", "adc_clk"};
  size_t batch = 0;
  do {
    std::vector<InjectedFault> faults = open;
    size_t batch_end = std::min(model.gates.size(), batch + 63);
    for (size_t gate = batch; gate < batch_end; gate++)
      faults.push_back(InjectedFault{model.gates[gate], 0, 0, 1ull << (gate - batch + 1)});
    entry.inject(faults);
    entry.settle();
    std::vector<Word> low(model.flops.size());
    for (size_t flop = 0; flop < model.flops.size(); flop++)
      low[flop] = entry.flop_field(model.flops[flop], Model::F_CLOCK);
    for (int clock = 0; clock < 2; clock++) {
      int port = model.input_port(clocks[clock]);
      entry.set_input(port, word_constant(1));
      entry.settle();
      for (size_t flop = 0; flop < model.flops.size(); flop++) {
        Word high = entry.flop_field(model.flops[flop], Model::F_CLOCK);
        uint64_t rising = low[flop].zero & high.one;
        rises[clock][flop] = rising & 1;
        if (!(rising & 1))
          continue;
        for (size_t gate = batch; gate < batch_end; gate++)
          if (!(rising >> (gate - batch + 1) & 1))
            behind[clock][flop].push_back(static_cast<int>(gate));
      }
      entry.set_input(port, word_constant(0));
      entry.settle();
    }
    batch = batch_end;
  } while (batch < model.gates.size());
  entry.inject({});
  entry.settle();

  // FRAMES
  std::vector<int> scan_of_flop(model.flops.size(), -1);
  for (size_t cell = 0; cell < cell_instance.size(); cell++) {
    int flop = model.flop_index[cell_instance[cell]];
    if (flop < 0)
      throw std::runtime_error("a chain bit is not a flop");
    scan_of_flop[flop] = static_cast<int>(cell);
  }
  for (size_t flop = 0; flop < model.flops.size(); flop++)
    if (scan_of_flop[flop] >= 0)
      scan_flop_list.push_back(static_cast<int>(flop));
  nonscan_known.assign(model.flops.size(), 0);
  int nonscan = 0;
  int nonscan_clocked = 0;
  int no_capture = 0;
  int both = 0;
  int gated = 0;
  for (size_t flop = 0; flop < model.flops.size(); flop++) {
    Word clock_pin = entry.flop_field(model.flops[flop], Model::F_CLOCK);
    if (scan_of_flop[flop] < 0) {
      nonscan++;
      bool clocked = rises[0][flop] || rises[1][flop] || !((clock_pin.zero | clock_pin.one) & 1);
      nonscan_clocked += clocked;
      nonscan_known[flop] = !clocked;
    } else {
      no_capture += !rises[0][flop] && !rises[1][flop];
      both += rises[0][flop] && rises[1][flop];
      gated += !behind[0][flop].empty() || !behind[1][flop].empty();
    }
  }
  say("registers: " + std::to_string(cell_instance.size()) + " scan flops in " + std::to_string(model.chains.size()) +
      " chains of at most " + std::to_string(shifts) + ", " + std::to_string(nonscan) + " other flops (" +
      std::to_string(nonscan_clocked) + " clocked by the test clocks); " + std::to_string(no_capture) +
      " scan flops capture on neither test clock, " + std::to_string(both) + " on both");
  say("clock gates: " + std::to_string(model.gates.size()) + ", " + std::to_string(gated) +
      " scan flops behind them; gated capture " + options.gated_capture);
  figures["scan_flops"] = static_cast<long>(cell_instance.size());
  figures["nonscan_flops"] = nonscan;
  figures["scan_flops_no_capture"] = no_capture;
  figures["gated_scan_flops"] = gated;

  for (int kind = 0; kind < KINDS; kind++) {
    Frame& frame = frames[kind];
    frame.model = &model;
    frame.kind = kind;
    size_t nets = model.net_names.size();
    frame.source.assign(nets, S_LOGIC);
    frame.source_index.assign(nets, -1);
    frame.fixed.assign(nets, Word{0, 0});
    frame.source_invert.assign(nets, 0);
    frame.scan_flop = scan_of_flop;
    frame.capture.assign(model.flops.size(), 0);
    frame.flop_gates.assign(model.flops.size(), {});
    frame.gate_flops.assign(model.gates.size(), {});
    for (size_t flop = 0; flop < model.flops.size(); flop++) {
      if (kind == K_RST)
        continue;
      int clock = kind == K_CLK ? 0 : 1;
      frame.capture[flop] = rises[clock][flop];
      if (options.gated_capture == "always")
        continue;
      if (options.gated_capture == "never" && !behind[clock][flop].empty()) {
        frame.capture[flop] = 0;
        continue;
      }
      frame.flop_gates[flop] = behind[clock][flop];
      for (int gate : behind[clock][flop])
        frame.gate_flops[gate].push_back(static_cast<int>(flop));
    }
    frame.source[0] = S_FIXED;
    frame.fixed[0] = word_constant(0);
    frame.source[1] = S_FIXED;
    frame.fixed[1] = word_constant(1);
    for (size_t net = 2; net < nets; net++) {
      int driver = model.driver[net];
      if (driver == D_INPUT || driver == D_MACRO || driver == D_NONE) {
        frame.source[net] = S_FIXED;
        if (driver == D_INPUT)
          frame.fixed[net] = held_value[model.input_of_net[net]];
      } else if (driver >= 0 && model.kind[driver] == static_cast<uint8_t>(Kind::flop)) {
        int flop = model.flop_index[driver];
        frame.source_invert[net] = model.driver_pin[net] > 0;
        if (scan_of_flop[flop] >= 0) {
          frame.source[net] = S_SCAN;
          frame.source_index[net] = scan_of_flop[flop];
        } else {
          frame.source[net] = S_FIXED;
          if (nonscan_known[flop])
            frame.fixed[net] = frame.source_invert[net] ? word_not(entry_state[flop]) : entry_state[flop];
        }
      }
    }
    for (size_t index = 0; index < free_ports.size(); index++) {
      int net = model.inputs[free_ports[index]].net;
      frame.source[net] = S_FREE;
      frame.source_index[net] = static_cast<int>(index);
    }
    if (kind == K_RST)
      frame.fixed[model.inputs[model.input_port("rst_n")].net] = word_constant(0);
    frame.measured_of_net.assign(nets, -1);
    if (kind != K_RST)
      for (auto& name : MEASURED) {
        int port = model.output_port(name);
        frame.measured_of_net[model.outputs[port].net] = static_cast<int>(frame.measured.size());
        frame.measured.push_back(port);
      }
  }

  // RULE CHECKS
  // With every scan cell unknown, a scan flop's clear must still be known in each kind.
  for (int kind = 0; kind < KINDS; kind++) {
    Frame unknown = frames[kind];
    for (size_t net = 0; net < unknown.source.size(); net++)
      if (unknown.source[net] == S_SCAN || unknown.source[net] == S_FREE) {
        unknown.source[net] = S_FIXED;
        unknown.fixed[net] = Word{0, 0};
      }
    Block block;
    simulate_block(unknown, {}, static_cast<int>(cell_instance.size()), block);
    int uncontrolled = 0;
    int asserted = 0;
    std::string example;
    for (int instance : cell_instance) {
      if (!model.has_field(instance, Model::F_CLEAR))
        continue;
      Word inputs[8];
      int start = model.input_start[instance];
      int count = model.input_start[instance + 1] - start;
      for (int pin = 0; pin < count; pin++) {
        int net = model.input_nets[start + pin];
        inputs[pin] = net >= 0 ? block.net[net] : Word{0, 0};
      }
      Word clear = model.evaluate_field(instance, Model::F_CLEAR, inputs, Word{0, 0});
      bool known = (clear.zero | clear.one) & 1;
      if (!known) {
        uncontrolled++;
        if (example.empty())
          example = model.instances[instance].name;
      }
      asserted += (clear.one & 1) != 0;
    }
    say(std::string("rule check ") + KIND_NAMES[kind] + ": " + std::to_string(uncontrolled) +
        " scan flops with a clear that the scan load controls" + (example.empty() ? "" : " (" + example + ")") + ", " +
        std::to_string(asserted) + " held in clear");
    figures[std::string("uncontrolled_clear_") + KIND_NAMES[kind]] = uncontrolled;
  }
}

// FAULT LIST
void Generator::build_faults() {
  fault_count = 2 * model.pins;
  fault_instance.assign(model.pins, 0);
  for (size_t instance = 0; instance < model.instances.size(); instance++)
    for (size_t pin = 0; pin < model.instances[instance].nets.size(); pin++)
      fault_instance[model.pin_base[instance] + pin] = static_cast<int>(instance);
  say("fault list: " + std::to_string(fault_count) + " faults on " + std::to_string(model.pins) + " pins of " +
      std::to_string(model.instances.size()) + " cells; the netlist has " + std::to_string(model.connected_pins) +
      " connected and " + std::to_string(model.unconnected_pins) + " unconnected pins");
  if (model.pins != model.connected_pins + model.unconnected_pins)
    throw std::runtime_error("the fault list does not match the netlist's pin count");
  figures["pins"] = model.pins;
  figures["faults"] = fault_count;

  std::vector<int> parent(fault_count);
  std::iota(parent.begin(), parent.end(), 0);
  std::function<int(int)> find = [&](int id) {
    while (parent[id] != id) {
      parent[id] = parent[parent[id]];
      id = parent[id];
    }
    return id;
  };
  auto unite = [&](int left, int right) {
    left = find(left);
    right = find(right);
    if (left != right)
      parent[std::max(left, right)] = std::min(left, right);
  };
  auto id_of = [&](int instance, int pin, int value) {
    return static_cast<int>(2 * (model.pin_base[instance] + pin) + value);
  };

  // Inside a cell: an input value that fixes the output
  std::vector<std::vector<std::pair<int, int>>> fixes(model.types.size());
  for (size_t type = 0; type < model.types.size(); type++) {
    const CellType& cell = model.types[type];
    fixes[type].assign(cell.inputs * 2, {-1, -1});
    if (cell.kind != Kind::comb || cell.inputs == 0 || cell.inputs > 6)
      continue;
    uint64_t lanes = cell.inputs == 6 ? ~0ull : ((1ull << (1 << cell.inputs)) - 1);
    for (int pin = 0; pin < cell.inputs; pin++)
      for (int value = 0; value < 2; value++) {
        Word inputs[8];
        for (int other = 0; other < cell.inputs; other++) {
          uint64_t ones = 0;
          for (int lane = 0; lane < (1 << cell.inputs); lane++)
            ones |= static_cast<uint64_t>((lane >> other) & 1) << lane;
          inputs[other] = Word{~ones, ones};
        }
        inputs[pin] = word_constant(value);
        Word out = run(cell.out, inputs, Word{0, 0});
        if ((out.zero & lanes) == lanes)
          fixes[type][pin * 2 + value] = {pin + 1, 0};
        else if ((out.one & lanes) == lanes)
          fixes[type][pin * 2 + value] = {pin + 1, 1};
      }
  }
  for (size_t instance = 0; instance < model.instances.size(); instance++) {
    int type = model.instances[instance].type;
    if (model.output_net[instance] < 0)
      continue;
    for (size_t slot = 0; slot < fixes[type].size(); slot++)
      if (fixes[type][slot].first > 0)
        unite(id_of(static_cast<int>(instance), fixes[type][slot].first, static_cast<int>(slot % 2)),
              id_of(static_cast<int>(instance), 0, fixes[type][slot].second));
  }

  // Across a net with one load
  for (size_t net = 2; net < model.net_names.size(); net++) {
    int driver = model.driver[net];
    if (driver < 0 || model.loads[net].size() != 1 || model.other_loads[net] != 0)
      continue;
    const Load& load = model.loads[net][0];
    for (int value = 0; value < 2; value++)
      unite(id_of(driver, model.driver_pin[net], value), id_of(load.instance, load.pin, value));
  }
  representative.resize(fault_count);
  for (int id = 0; id < fault_count; id++) {
    representative[id] = find(id);
    if (representative[id] == id)
      representatives.push_back(id);
  }
  fault_class.assign(fault_count, C_NONE);
  fault_cause.assign(fault_count, "-");
  first_pattern.assign(fault_count, -1);
  detections.assign(fault_count, 0);
  say("collapsed: " + std::to_string(representatives.size()) + " fault classes");
  figures["classes"] = static_cast<long>(representatives.size());

  // UNUSED CELLS
  // A cell none of whose outputs reaches an output port or a macro input, through any number of
  // cells and registers, is observed by nothing, such as a spare cell and the ties of its inputs.
  unused.assign(model.instances.size(), 1);
  std::vector<int> work;
  for (const Port& port : model.outputs) {
    work.push_back(port.net);
    work.push_back(port.enable);
  }
  for (auto& [net, label] : model.macro_inputs)
    work.push_back(net);
  while (!work.empty()) {
    int net = work.back();
    work.pop_back();
    if (net < 0 || model.driver[net] < 0 || !unused[model.driver[net]])
      continue;
    int driver = model.driver[net];
    unused[driver] = 0;
    for (int pin = model.input_start[driver]; pin < model.input_start[driver + 1]; pin++)
      work.push_back(model.input_nets[pin]);
  }
  long unused_cells = 0;
  long spare_cells = 0;
  long unused_classes = 0;
  for (size_t instance = 0; instance < model.instances.size(); instance++)
    if (unused[instance]) {
      unused_cells++;
      spare_cells += model.instances[instance].name.compare(0, 6, "spare_") == 0;
    }
  for (int id : representatives)
    if (unused[fault_instance[id / 2]]) {
      fault_class[id] = C_UN;
      fault_cause[id] = "unused";
      unused_classes++;
    }
  say("unused cells: " + std::to_string(unused_cells) + " (" + std::to_string(spare_cells) + " named spare_*), " +
      std::to_string(unused_classes) + " fault classes");
  figures["unused_cells"] = unused_cells;
}

std::vector<uint64_t> Generator::simulate_faults(const std::vector<const Pattern*>& block_patterns, int kind,
                                                 const std::vector<int>& targets) {
  Block block;
  simulate_block(frames[kind], block_patterns, static_cast<int>(cell_instance.size()), block);
  std::vector<uint64_t> masks(targets.size(), 0);
  std::vector<std::unique_ptr<FaultSimulator>> simulators;
  for (int worker = 0; worker < options.threads; worker++)
    simulators.emplace_back(new FaultSimulator(model));
  parallel_for(static_cast<int>(targets.size()), options.threads, [&](int index, int worker) {
    masks[index] = simulators[worker]->detect(frames[kind], block, fault_of(targets[index]));
  });
  return masks;
}

Pattern random_pattern(int kind, size_t cells, size_t inputs, uint64_t seed) {
  Pattern pattern;
  pattern.kind = kind;
  pattern.loads.resize(cells);
  pattern.free.resize(inputs);
  uint64_t state = seed;
  for (size_t cell = 0; cell < cells; cell++) {
    if (cell % 64 == 0)
      state = mix(state);
    pattern.loads[cell] = (state >> (cell % 64)) & 1;
  }
  state = mix(state ^ 0x5555);
  for (size_t input = 0; input < inputs; input++)
    pattern.free[input] = (state >> input) & 1;
  return pattern;
}

// RANDOM PATTERNS
void Generator::random_phase() {
  double start = now();
  uint64_t counter = 0;
  const int kinds[] = {K_CLK, K_ADC, K_RST};
  for (int kind : kinds) {
    int blocks = kind == K_CLK ? RANDOM_BLOCKS_MAX : 4;
    for (int block = 0; block < blocks; block++) {
      std::vector<Pattern> candidates;
      for (int lane = 0; lane < 64; lane++)
        candidates.push_back(random_pattern(kind, cell_instance.size(), free_ports.size(),
                                            mix(options.seed * 1000003 + counter++)));
      std::vector<const Pattern*> pointers;
      for (auto& pattern : candidates)
        pointers.push_back(&pattern);
      std::vector<int> targets;
      for (int id : representatives)
        if (fault_class[id] == C_NONE)
          targets.push_back(id);
      std::vector<uint64_t> masks = simulate_faults(pointers, kind, targets);
      uint64_t useful = 0;
      int gained = 0;
      for (size_t index = 0; index < targets.size(); index++)
        if (masks[index]) {
          useful |= masks[index] & (~masks[index] + 1);
          fault_class[targets[index]] = C_DC;
          gained++;
        }
      for (int lane = 0; lane < 64; lane++)
        if ((useful >> lane) & 1)
          patterns.push_back(candidates[lane]);
      if (gained < RANDOM_BLOCK_GAIN)
        break;
    }
  }
  long detected = 0;
  for (int id : representatives)
    detected += fault_class[id] == C_DC;
  say("random patterns: " + std::to_string(patterns.size()) + " kept, " + std::to_string(detected) + " of " +
      std::to_string(representatives.size()) + " classes detected", start);
}

// TARGETED PATTERNS
void Generator::deterministic_phase() {
  double start = now();
  std::vector<int> targets;
  for (int id : representatives)
    if (fault_class[id] == C_NONE)
      targets.push_back(id);
  struct Outcome {
    int kind = -1;
    std::vector<CubeBit> cube;
    bool aborted = false;
  };
  std::vector<Outcome> outcomes(targets.size());
  std::vector<std::unique_ptr<TestSearch>> searches;
  for (int worker = 0; worker < options.threads; worker++)
    searches.emplace_back(new TestSearch(model, held_ports));
  parallel_for(static_cast<int>(targets.size()), options.threads, [&](int index, int worker) {
    Fault fault = fault_of(targets[index]);
    for (int kind = 0; kind < KINDS; kind++) {
      SearchResult found = searches[worker]->run(frames[kind], fault, 0, {}, CONSTRAINED_CONFLICTS);
      if (found.outcome == Search::found) {
        outcomes[index].kind = kind;
        outcomes[index].cube = std::move(found.cube);
        return;
      }
      if (found.outcome == Search::aborted)
        outcomes[index].aborted = true;
    }
  });
  long testable = 0;
  long aborted = 0;
  for (auto& outcome : outcomes) {
    testable += outcome.kind >= 0;
    aborted += outcome.kind < 0 && outcome.aborted;
  }
  say("search: " + std::to_string(targets.size()) + " classes left, " + std::to_string(testable) + " with a test, " +
      std::to_string(aborted) + " aborted", start);

  // Greedy merge of compatible cubes, then random fill
  size_t cells = cell_instance.size();
  std::vector<uint8_t> merged(targets.size(), 0);
  std::vector<std::vector<int>> pending(KINDS);
  std::vector<Pattern> made[KINDS];
  long merges = 0;
  auto flush_block = [&](int kind) {
    if (made[kind].empty())
      return;
    std::vector<const Pattern*> pointers;
    for (auto& pattern : made[kind])
      pointers.push_back(&pattern);
    std::vector<int> live;
    for (int id : representatives)
      if (fault_class[id] == C_NONE)
        live.push_back(id);
    std::vector<uint64_t> masks = simulate_faults(pointers, kind, live);
    for (size_t index = 0; index < live.size(); index++)
      if (masks[index])
        fault_class[live[index]] = C_DC;
    for (auto& pattern : made[kind])
      patterns.push_back(pattern);
    made[kind].clear();
  };
  std::vector<int> position_of(fault_count, -1);
  for (size_t index = 0; index < targets.size(); index++)
    position_of[targets[index]] = static_cast<int>(index);
  uint64_t counter = 0;
  for (size_t index = 0; index < targets.size(); index++) {
    if (outcomes[index].kind < 0 || merged[index] || fault_class[targets[index]] != C_NONE)
      continue;
    int kind = outcomes[index].kind;
    std::vector<int8_t> loads(cells, -1);
    std::vector<int8_t> inputs(free_ports.size(), -1);
    auto fits = [&](const std::vector<CubeBit>& cube) {
      for (const CubeBit& bit : cube) {
        int8_t current = bit.source == S_SCAN ? loads[bit.index] : inputs[bit.index];
        if (current >= 0 && current != bit.value)
          return false;
      }
      return true;
    };
    auto take = [&](const std::vector<CubeBit>& cube) {
      for (const CubeBit& bit : cube)
        (bit.source == S_SCAN ? loads[bit.index] : inputs[bit.index]) = static_cast<int8_t>(bit.value);
    };
    take(outcomes[index].cube);
    merged[index] = 1;
    for (size_t other = index + 1; other < targets.size(); other++) {
      if (merged[other] || outcomes[other].kind != kind || fault_class[targets[other]] != C_NONE)
        continue;
      if (fits(outcomes[other].cube)) {
        take(outcomes[other].cube);
        merged[other] = 1;
        merges++;
      }
    }
    Pattern pattern = random_pattern(kind, cells, free_ports.size(), mix(options.seed * 7919 + 0x1000000 + counter++));
    for (size_t cell = 0; cell < cells; cell++)
      if (loads[cell] >= 0)
        pattern.loads[cell] = static_cast<uint8_t>(loads[cell]);
    for (size_t input = 0; input < inputs.size(); input++)
      if (inputs[input] >= 0)
        pattern.free[input] = static_cast<uint8_t>(inputs[input]);
    made[kind].push_back(pattern);
    if (made[kind].size() == 64)
      flush_block(kind);
  }
  for (int kind = 0; kind < KINDS; kind++)
    flush_block(kind);

  // A found test that the simulation does not confirm is a fault of the generator.
  long unconfirmed = 0;
  std::vector<int> untested;
  for (size_t index = 0; index < targets.size(); index++) {
    int id = targets[index];
    if (fault_class[id] == C_DC)
      continue;
    if (outcomes[index].kind >= 0) {
      unconfirmed++;
      fault_class[id] = C_UD;
      fault_cause[id] = "unconfirmed";
    } else if (outcomes[index].aborted) {
      fault_class[id] = C_AB;
      fault_cause[id] = "search_limit";
    } else {
      untested.push_back(id);
    }
  }
  say("targeted patterns: " + std::to_string(patterns.size()) + " in all, " + std::to_string(merges) +
      " cubes merged, " + std::to_string(unconfirmed) + " tests not confirmed by simulation", start);
  figures["unconfirmed"] = unconfirmed;
  untested_after_search = untested;
}

// The role of an input pin (1 up) of a clock gate, or none for any other pin.
int Generator::gate_role(int instance, int pin) const {
  if (model.kind[instance] != static_cast<uint8_t>(Kind::gate) || model.is_output_pin(instance, pin))
    return ROLE_NONE;
  const CellType& type = model.type_of(instance);
  return pin - 1 == type.clock_pin ? ROLE_CLOCK : pin - 1 == type.enable_pin ? ROLE_ENABLE
                                                 : pin - 1 == type.test_pin ? ROLE_TEST : ROLE_NONE;
}

// Marks the logic cells that drive the given nets, back to registers, ports and macros. A clock
// walk takes only a gate's clock pin (and its test pin in shift), so the enable logic stays out.
void Generator::mark_fanin_logic(std::vector<uint8_t>& marks, std::vector<int>& nets, int gate_pins) const {
  while (!nets.empty()) {
    int net = nets.back();
    nets.pop_back();
    if (net < 0)
      continue;
    int driver = model.driver[net];
    if (driver < 0 || model.kind[driver] == static_cast<uint8_t>(Kind::flop) || marks[driver])
      continue;
    marks[driver] = 1;
    bool gate = model.kind[driver] == static_cast<uint8_t>(Kind::gate);
    for (int pin = model.input_start[driver]; pin < model.input_start[driver + 1]; pin++) {
      int role = gate ? gate_role(driver, pin - model.input_start[driver] + 1) : ROLE_NONE;
      if (!gate || gate_pins == GATE_ALL || role == ROLE_CLOCK || (gate_pins == GATE_SHIFT && role == ROLE_TEST))
        nets.push_back(model.input_nets[pin]);
    }
  }
}

// The one kind of pin that a fault's effect can reach, or empty when it reaches several.
std::string Generator::sink_kind(const Fault& fault) const {
  std::set<std::string> kinds;
  auto add_pin = [&](int instance, int pin) {
    const CellType& type = model.type_of(instance);
    if (type.kind == Kind::flop) {
      bool scan = frames[K_CLK].scan_flop[model.flop_index[instance]] >= 0;
      const std::string& name = type.pins[pin];
      if (!scan)
        kinds.insert("tap");
      else if (name == "SCD" || name == "SCE")
        kinds.insert("scan_path");
      else if (name == "CLK")
        kinds.insert("clock");
      else
        kinds.insert("capture");
    }
  };
  std::vector<int> work;
  std::set<int> seen;
  int role = gate_role(fault.instance, fault.pin);
  if (model.is_output_pin(fault.instance, fault.pin))
    work.push_back(model.instances[fault.instance].nets[fault.pin]);
  else if (model.kind[fault.instance] == static_cast<uint8_t>(Kind::flop))
    add_pin(fault.instance, fault.pin);
  else if (role == ROLE_ENABLE)
    kinds.insert("capture");
  else if (role == ROLE_TEST)
    kinds.insert("scan_path");
  else
    work.push_back(model.output_net[fault.instance]);
  while (!work.empty() && kinds.size() < 2) {
    int net = work.back();
    work.pop_back();
    if (net < 0 || !seen.insert(net).second)
      continue;
    if (model.other_loads[net] > 0) {
      bool output = false;
      for (const Port& port : model.outputs)
        output |= port.net == net || port.enable == net;
      kinds.insert(output ? "output" : "sram");
    }
    for (const Load& load : model.loads[net]) {
      const std::string& pin = model.type_of(load.instance).pins[load.pin];
      int load_role = gate_role(load.instance, load.pin);
      if (model.kind[load.instance] == static_cast<uint8_t>(Kind::flop))
        add_pin(load.instance, load.pin);
      else if (model.kind[load.instance] == static_cast<uint8_t>(Kind::latch) && (pin == "GATE_N" || pin == "GATE"))
        kinds.insert("clock");
      else if (load_role == ROLE_ENABLE)
        kinds.insert("capture");
      else if (load_role == ROLE_TEST)
        kinds.insert("scan_path");
      else
        work.push_back(model.output_net[load.instance]);
    }
  }
  if (kinds.size() == 1 && *kinds.begin() != "capture" && *kinds.begin() != "output")
    return *kinds.begin();
  return "";
}

// UNTESTED FAULTS
// Redundant only where no test exists with every test constraint lifted; otherwise the first
// single lift that gives a test names the cause.
void Generator::classify_untested(const std::vector<int>& untested) {
  double start = now();
  std::vector<uint8_t> clock_logic(model.instances.size(), 0);
  std::vector<int> stack;
  for (int flop : model.flops) {
    const CellType& type = model.type_of(flop);
    for (int pin = 1; pin <= type.inputs; pin++)
      if (type.pins[pin] == "CLK")
        stack.push_back(model.instances[flop].nets[pin]);
  }
  for (size_t instance = 0; instance < model.instances.size(); instance++)
    if (model.kind[instance] == static_cast<uint8_t>(Kind::latch)) {
      const CellType& type = model.type_of(static_cast<int>(instance));
      for (int pin = 1; pin <= type.inputs; pin++)
        if (type.pins[pin] == "GATE_N" || type.pins[pin] == "GATE")
          stack.push_back(model.instances[instance].nets[pin]);
    }
  mark_fanin_logic(clock_logic, stack, GATE_CLOCK);

  std::vector<std::unique_ptr<TestSearch>> searches;
  for (int worker = 0; worker < options.threads; worker++)
    searches.emplace_back(new TestSearch(model, held_ports));
  std::vector<uint8_t> classes(untested.size(), C_NONE);
  std::vector<std::string> causes(untested.size(), "-");
  const std::pair<int, const char*> single_lifts[] = {
      {L_SCAN, "scan_path"}, {L_SRAM, "sram"}, {L_TAP, "tap"}, {L_HELD, "held_pin"}};
  // Nets that hold one value in every mode: ties and the logic of ties alone.
  std::vector<int8_t> constant(model.net_names.size(), -1);
  constant[0] = 0;
  constant[1] = 1;
  for (int instance : model.order) {
    if (model.kind[instance] != static_cast<uint8_t>(Kind::comb) || model.output_net[instance] < 0)
      continue;
    Word inputs[8];
    bool known = true;
    for (int pin = model.input_start[instance]; pin < model.input_start[instance + 1] && known; pin++) {
      int net = model.input_nets[pin];
      known = net >= 0 && constant[net] >= 0;
      if (known)
        inputs[pin - model.input_start[instance]] = word_constant(constant[net]);
    }
    if (!known)
      continue;
    Word value = model.evaluate_field(instance, Model::F_OUT, inputs, Word{0, 0});
    if ((value.zero | value.one) & 1)
      constant[model.output_net[instance]] = value.one & 1;
  }
  long clock_not_redundant = 0;
  std::vector<uint8_t> kept_off(untested.size(), 0);

  parallel_for(static_cast<int>(untested.size()), options.threads, [&](int index, int worker) {
    Fault fault = fault_of(untested[index]);
    const CellType& type = model.type_of(fault.instance);
    int role = gate_role(fault.instance, fault.pin);
    bool on_clock = ((clock_logic[fault.instance] && role != ROLE_ENABLE && role != ROLE_TEST) ||
                     (fault.pin > 0 && type.pins[fault.pin] == "CLK") ||
                     (fault.pin > 0 && type.kind == Kind::latch && type.pins[fault.pin] == "GATE_N"));
    SearchResult lifted = searches[worker]->run(frames[K_CLK], fault, L_ALL, {}, LIFTED_CONFLICTS, LIFTED_CONE_LIMIT);
    if (lifted.outcome == Search::none || lifted.outcome == Search::no_path) {
      // The frame holds the test clock low, so it cannot show that a clock fault changes nothing.
      // On a clock path only a tie stuck at its own value is redundant.
      int site = model.instances[fault.instance].nets[fault.pin];
      if (on_clock && (site < 0 || constant[site] != fault.value)) {
        classes[index] = C_AU;
        causes[index] = "clock";
        kept_off[index] = 1;
        return;
      }
      classes[index] = C_RE;
      causes[index] = lifted.outcome == Search::no_path ? "no_path" : "no_test";
      return;
    }
    if (lifted.outcome == Search::aborted || lifted.outcome == Search::too_large) {
      classes[index] = C_AB;
      causes[index] = lifted.outcome == Search::aborted ? "lifted_search_limit" : "lifted_cone_limit";
      return;
    }
    classes[index] = C_AU;
    if (on_clock) {
      causes[index] = "clock";
      return;
    }
    std::string only = sink_kind(fault);
    if (!only.empty()) {
      causes[index] = only;
      return;
    }
    for (auto& [lift, name] : single_lifts) {
      SearchResult single = searches[worker]->run(frames[K_CLK], fault, lift, {}, LIFTED_CONFLICTS, LIFTED_CONE_LIMIT);
      if (single.outcome == Search::found) {
        causes[index] = name;
        return;
      }
    }
    causes[index] = "combined";
  });
  std::map<std::string, long> tally;
  for (size_t index = 0; index < untested.size(); index++) {
    fault_class[untested[index]] = classes[index];
    fault_cause[untested[index]] = causes[index];
    tally[std::string(CLASS_NAMES[classes[index]]) + " " + causes[index]]++;
  }
  for (uint8_t kept : kept_off)
    clock_not_redundant += kept;
  say("untested classes: " + std::to_string(clock_not_redundant) + " on clock paths have no test in the frame "
      "and stay AU, not RE");
  figures["clock_not_redundant"] = clock_not_redundant;
  std::string text = "untested classes: " + std::to_string(untested.size());
  for (auto& [name, count] : tally)
    text += ", " + name + " " + std::to_string(count);
  say(text, start);
}

// CHAIN TEST
// The scan flush file is simulated with 64 faults a run from the start of its flush, with every
// scan cell unknown. The other registers keep what scan entry left them, except those that the
// fault reaches, which start unknown too.
Generator::Reach Generator::reach_of(const Fault& fault) const {
  Reach reach;
  // Records what a load pin stands for and says whether the walk goes on through the cell.
  auto add_load = [&](int instance, int pin) {
    const CellType& type = model.type_of(instance);
    if (model.kind[instance] == static_cast<uint8_t>(Kind::flop)) {
      const std::string& name = type.pins[pin];
      if (!scan_instance[instance])
        reach.registers.push_back(instance);
      else if (name == "SCE")
        reach.scan_enable.push_back(instance);
      else if (name == "CLK")
        reach.stopped.push_back(instance);
      return false;
    }
    if (model.kind[instance] == static_cast<uint8_t>(Kind::latch) && element_chain[instance] >= 0 &&
        (type.pins[pin] == "GATE" || type.pins[pin] == "GATE_N"))
      reach.stopped.push_back(instance);
    if (gate_role(instance, pin) == ROLE_TEST)
      reach.enables.push_back(model.instances[instance].nets[1 + type.enable_pin]);
    return true;
  };
  std::vector<int> work;
  auto push_outputs = [&](int instance) {
    work.push_back(model.output_net[instance]);
    for (int extra = model.extra_start[instance]; extra < model.extra_start[instance + 1]; extra++)
      work.push_back(model.extra_nets[extra]);
  };
  if (model.is_output_pin(fault.instance, fault.pin))
    work.push_back(model.instances[fault.instance].nets[fault.pin]);
  else if (add_load(fault.instance, fault.pin))
    push_outputs(fault.instance);
  // The walk runs to the end even past CHAIN_GROUP_FULL flops, so that no reached register is missed.
  std::set<int> seen;
  while (!work.empty()) {
    int net = work.back();
    work.pop_back();
    if (net < 0)
      continue;
    for (const Load& load : model.loads[net]) {
      bool first = seen.insert(load.instance).second;
      if (model.kind[load.instance] == static_cast<uint8_t>(Kind::flop) || first)
        if (add_load(load.instance, load.pin) && first)
          push_outputs(load.instance);
    }
  }
  for (auto* list : {&reach.scan_enable, &reach.stopped, &reach.enables, &reach.registers}) {
    std::sort(list->begin(), list->end());
    list->erase(std::unique(list->begin(), list->end()), list->end());
  }
  return reach;
}

// The logic that a run of faults needs: the shift logic, the data logic of the flops whose scan
// enable they reach and the enable logic of the gates whose test pin they reach. Empty means all.
std::vector<int> Generator::run_logic(const std::vector<const Reach*>& reaches) const {
  std::vector<uint8_t> marks = shift_logic;
  std::vector<int> work;
  for (const Reach* reach : reaches) {
    if (static_cast<int>(reach->scan_enable.size()) > CHAIN_GROUP_FULL)
      return {};
    for (int flop : reach->scan_enable) {
      const CellType& type = model.type_of(flop);
      for (int pin = 1; pin <= type.inputs; pin++)
        if (type.pins[pin] == "D")
          work.push_back(model.instances[flop].nets[pin]);
    }
    work.insert(work.end(), reach->enables.begin(), reach->enables.end());
  }
  mark_fanin_logic(marks, work);
  std::vector<int> logic;
  for (int instance : model.order)
    if (marks[instance])
      logic.push_back(instance);
  return logic;
}

// Scan cells unknown, other registers from scan entry, then the lanes' own starts: registers that
// a lane's fault reaches unknown, and its held elements at value.
void Generator::prepare_shift(CycleSim& sim, int row, const std::vector<std::pair<int, uint64_t>>& unknown,
                              const std::vector<std::pair<int, uint64_t>>& held, int value) const {
  sim.reset_state();
  for (size_t flop = 0; flop < model.flops.size(); flop++)
    if (frames[K_CLK].scan_flop[flop] < 0)
      sim.set_state(model.flops[flop], entry_state[flop]);
  for (auto& [instance, lanes] : unknown)
    sim.set_state(instance, word_select(lanes, Word{0, 0}, sim.state(instance)));
  for (auto& [instance, lanes] : held)
    sim.set_state(instance, word_force(sim.state(instance), lanes, value));
  sim.prime(row);
}

void Generator::chain_test() {
  double start = now();
  shift_logic.assign(model.instances.size(), 0);
  std::vector<int> stack;
  for (int instance : cell_instance) {
    const CellType& type = model.type_of(instance);
    for (int pin = 1; pin <= type.inputs; pin++)
      if (type.pins[pin] != "D")
        stack.push_back(model.instances[instance].nets[pin]);
  }
  for (size_t instance = 0; instance < model.instances.size(); instance++)
    if (model.kind[instance] == static_cast<uint8_t>(Kind::latch))
      for (int pin = model.input_start[instance]; pin < model.input_start[instance + 1]; pin++)
        stack.push_back(model.input_nets[pin]);
  for (const Port& port : model.outputs) {
    stack.push_back(port.net);
    stack.push_back(port.enable);
  }
  mark_fanin_logic(shift_logic, stack, GATE_SHIFT);
  long cone_size = std::count(shift_logic.begin(), shift_logic.end(), 1);

  // Candidates: faults in that logic or on a scan cell's pins other than D
  std::vector<int> candidates;
  for (int id : representatives) {
    if (fault_class[id] != C_NONE && fault_class[id] != C_AU && fault_class[id] != C_AB && fault_class[id] != C_UD)
      continue;
    Fault fault = fault_of(id);
    const CellType& type = model.type_of(fault.instance);
    bool in_shift = shift_logic[fault.instance] ||
                    (scan_instance[fault.instance] && (fault.pin == 0 || type.pins[fault.pin] != "D"));
    if (in_shift)
      candidates.push_back(id);
  }
  std::vector<Reach> reaches(candidates.size());
  parallel_for(static_cast<int>(candidates.size()), options.threads,
               [&](int index, int) { reaches[index] = reach_of(fault_of(candidates[index])); });
  std::vector<int> order(candidates.size());
  std::iota(order.begin(), order.end(), 0);
  std::stable_sort(order.begin(), order.end(), [&](int left, int right) {
    return reaches[left].scan_enable.size() < reaches[right].scan_enable.size();
  });
  std::vector<std::vector<int>> groups;
  for (size_t position = 0; position < order.size(); position += 64)
    groups.emplace_back(order.begin() + position, order.begin() + std::min(order.size(), position + 64));

  // Good run: the flush must reproduce every strobe from unknown scan cells.
  std::vector<int> base_logic;
  for (int instance : model.order)
    if (shift_logic[instance])
      base_logic.push_back(instance);
  {
    CycleSim good(model, flush);
    good.restrict(base_logic, scan_flop_list);
    prepare_shift(good, flush_start - 1, {}, {}, 0);
    long strobes = 0;
    long mismatches = 0;
    std::string first;
    good.apply(flush_start, leave_start, &strobes, &mismatches, &first);
    say("chain test: " + std::to_string(leave_start - flush_start) + " flush rows, " + std::to_string(strobes) +
        " strobes, " + std::to_string(mismatches) + " differ in the good run" + (mismatches ? " (" + first + ")" : "") +
        "; shift logic " + std::to_string(cone_size) + " cells, " + std::to_string(candidates.size()) + " candidate classes in " +
        std::to_string(groups.size()) + " runs");
    if (mismatches)
      throw std::runtime_error("the model does not reproduce the scan flush");
  }

  // Each lane's held elements: the stopped element nearest scan-out in each chain.
  auto held_elements = [&](const Reach& reach) {
    std::map<int, std::pair<int, int>> nearest;  // chain: position, instance
    for (auto* list : {&reach.stopped, &reach.scan_enable})
      for (int instance : *list) {
        int chain = element_chain[instance];
        if (chain < 0)
          continue;
        auto found = nearest.find(chain);
        if (found == nearest.end() || found->second.first < element_position[instance])
          nearest[chain] = {element_position[instance], instance};
      }
    std::vector<int> result;
    for (auto& [chain, place] : nearest)
      result.push_back(place.second);
    return result;
  };
  std::vector<int> chain_columns;
  {
    CycleSim probe(model, flush);
    for (auto& chain : model.chains) {
      chain_columns.push_back(probe.output_column(chain.scan_out));
      if (chain_columns.back() < 0)
        throw std::runtime_error("the scan flush file does not strobe " + chain.scan_out);
    }
  }

  // A run gives, per group, the lanes with a mismatch anywhere and those with one in each chain.
  struct Found {
    uint64_t any = 0;
    std::vector<uint64_t> chain;
  };
  std::vector<std::unique_ptr<CycleSim>> simulators;
  for (int worker = 0; worker < options.threads; worker++)
    simulators.emplace_back(new CycleSim(model, flush));
  auto run_groups = [&](const std::vector<std::vector<int>>& run_list, int held_value) {
    std::vector<Found> found(run_list.size());
    parallel_for(static_cast<int>(run_list.size()), options.threads, [&](int group_index, int worker) {
      const std::vector<int>& group = run_list[group_index];
      std::vector<const Reach*> group_reaches;
      for (int index : group)
        group_reaches.push_back(&reaches[index]);
      std::vector<int> logic = run_logic(group_reaches);
      CycleSim& sim = *simulators[worker];
      sim.restrict(logic.empty() ? model.order : logic, scan_flop_list);
      std::vector<InjectedFault> faults;
      std::vector<std::pair<int, uint64_t>> unknown;
      std::vector<std::pair<int, uint64_t>> held;
      uint64_t lanes = 0;
      for (size_t lane = 0; lane < group.size(); lane++) {
        Fault fault = fault_of(candidates[group[lane]]);
        faults.push_back(InjectedFault{fault.instance, fault.pin, fault.value, 1ull << lane});
        lanes |= 1ull << lane;
        for (int instance : reaches[group[lane]].registers)
          unknown.emplace_back(instance, 1ull << lane);
        if (held_value >= 0)
          for (int instance : held_elements(reaches[group[lane]]))
            held.emplace_back(instance, 1ull << lane);
      }
      sim.inject(faults);
      prepare_shift(sim, flush_start - 1, unknown, held, held_value < 0 ? 0 : held_value);
      std::vector<uint64_t> columns;
      found[group_index].any = sim.apply(flush_start, leave_start, nullptr, nullptr, nullptr, 0, &columns) & lanes;
      for (int column : chain_columns)
        found[group_index].chain.push_back(columns[column] & lanes);
      sim.inject({});
    });
    return found;
  };
  std::vector<Found> from_unknown = run_groups(groups, -1);
  long detected = 0;
  std::vector<int> held_list;
  for (size_t group = 0; group < groups.size(); group++)
    for (size_t lane = 0; lane < groups[group].size(); lane++) {
      int index = groups[group][lane];
      if ((from_unknown[group].any >> lane) & 1) {
        fault_class[candidates[index]] = C_DT;
        fault_cause[candidates[index]] = "flush";
        detected++;
      } else if (!held_elements(reaches[index]).empty()) {
        held_list.push_back(index);
      }
    }

  // HELD ELEMENTS
  // An element whose clock stops, or that loads its own value once its scan enable is lost,
  // keeps its first value, which a run from unknown never knows. The nearest such element to
  // scan-out in each chain starts at 0 in one run and at 1 in another, with every other scan cell
  // unknown. A chain that shows a known mismatch in both runs shows it from every start, because
  // the chains shift independently and nothing else in that chain is known.
  std::vector<std::vector<int>> held_groups;
  for (size_t position = 0; position < held_list.size(); position += 64)
    held_groups.emplace_back(held_list.begin() + position, held_list.begin() + std::min(held_list.size(), position + 64));
  std::vector<Found> with_zero = run_groups(held_groups, 0);
  std::vector<Found> with_one = run_groups(held_groups, 1);
  long by_held = 0;
  long by_several = 0;
  for (size_t group = 0; group < held_groups.size(); group++) {
    uint64_t both = 0;
    for (size_t chain = 0; chain < model.chains.size(); chain++)
      both |= with_zero[group].chain[chain] & with_one[group].chain[chain];
    for (size_t lane = 0; lane < held_groups[group].size(); lane++)
      if ((both >> lane) & 1) {
        int index = held_groups[group][lane];
        fault_class[candidates[index]] = C_DT;
        fault_cause[candidates[index]] = "held_start";
        detected++;
        by_held++;
        by_several += held_elements(reaches[index]).size() > 1 ||
                      reaches[index].stopped.size() + reaches[index].scan_enable.size() > 1;
      }
  }
  say("chain test: " + std::to_string(held_list.size()) + " classes may hold an element's first value and were "
      "simulated with the nearest to scan-out in each chain at 0 and 1, " + std::to_string(by_held) +
      " detected in one chain both ways, " + std::to_string(by_several) + " of them reaching several elements");
  figures["dt_held_start"] = by_held;
  say("chain test: " + std::to_string(detected) + " of " + std::to_string(candidates.size()) +
      " candidate classes detected", start);
}

// A gate whose CLK is stuck at 1 never opens its latch, so GCLK is stuck at the latch's first
// value. Where both stuck GCLK faults are DT from every start, so is this one.
void Generator::gate_clock_credit() {
  long credited = 0;
  for (int gate : model.gates) {
    const CellType& type = model.type_of(gate);
    auto class_of = [&](int pin, int value) {
      return fault_class[representative[2 * (model.pin_base[gate] + pin) + value]];
    };
    int clock_id = representative[2 * (model.pin_base[gate] + 1 + type.clock_pin) + 1];
    if (fault_class[clock_id] != C_NONE && fault_class[clock_id] != C_AB && fault_class[clock_id] != C_UD)
      continue;
    if (class_of(0, 0) == C_DT && class_of(0, 1) == C_DT) {
      fault_class[clock_id] = C_DT;
      fault_cause[clock_id] = "held_start";
      credited++;
    }
  }
  say("chain test: " + std::to_string(credited) + " gates' CLK stuck at 1 credited from both stuck GCLK faults");
  figures["dt_gate_clock"] = credited;
}

// PATTERN SHIFTS
// The load and unload shifts of the first patterns are chain tests with known scan cells, so the
// scan-path faults that the flush leaves are simulated over them too. The model must first
// replay those rows, scan entry included, with every cell and no mismatch.
void Generator::pattern_shifts() {
  double start = now();
  size_t count = std::min(patterns.size(), static_cast<size_t>(SHIFT_PATTERNS));
  CycleTable table = tester_rows(count);
  {
    CycleSim good(model, table);
    long strobes = 0;
    long mismatches = 0;
    std::string first;
    good.apply(0, static_cast<int>(table.rows.size()), &strobes, &mismatches, &first);
    say("pattern shifts: the first " + std::to_string(count) + " patterns from scan entry, " +
        std::to_string(table.rows.size()) + " rows, " + std::to_string(strobes) + " strobes, " +
        std::to_string(mismatches) + " differ in the good run" + (mismatches ? " (" + first + ")" : ""), start);
    figures["shift_check_mismatches"] = mismatches;
    // The files are still written, for a look at what went wrong, but the run fails.
    if (mismatches || strobes == 0) {
      replay_failed = true;
      return;
    }
  }

  std::vector<int> candidates;
  for (int id : representatives)
    if (fault_class[id] == C_AU && (fault_cause[id] == "scan_path" || fault_cause[id] == "clock"))
      candidates.push_back(id);
  std::vector<Reach> reaches(candidates.size());
  parallel_for(static_cast<int>(candidates.size()), options.threads,
               [&](int index, int) { reaches[index] = reach_of(fault_of(candidates[index])); });
  std::vector<int> order(candidates.size());
  std::iota(order.begin(), order.end(), 0);
  std::stable_sort(order.begin(), order.end(), [&](int left, int right) {
    return reaches[left].scan_enable.size() < reaches[right].scan_enable.size();
  });
  std::vector<std::vector<int>> groups;
  for (size_t position = 0; position < order.size(); position += 64)
    groups.emplace_back(order.begin() + position, order.begin() + std::min(order.size(), position + 64));

  // A detection in the load of pattern p (or in the last unload) is credited to the file of
  // patterns 0 to p, which holds those rows.
  std::vector<std::vector<int>> found(groups.size());
  std::vector<std::unique_ptr<CycleSim>> simulators;
  for (int worker = 0; worker < options.threads; worker++)
    simulators.emplace_back(new CycleSim(model, table));
  parallel_for(static_cast<int>(groups.size()), options.threads, [&](int group_index, int worker) {
    const std::vector<int>& group = groups[group_index];
    std::vector<const Reach*> group_reaches;
    for (int index : group)
      group_reaches.push_back(&reaches[index]);
    std::vector<int> logic = run_logic(group_reaches);
    CycleSim& sim = *simulators[worker];
    sim.restrict(logic.empty() ? model.order : logic, scan_flop_list);
    std::vector<InjectedFault> faults;
    std::vector<std::pair<int, uint64_t>> unknown;
    uint64_t lanes = 0;
    for (size_t lane = 0; lane < group.size(); lane++) {
      Fault fault = fault_of(candidates[group[lane]]);
      faults.push_back(InjectedFault{fault.instance, fault.pin, fault.value, 1ull << lane});
      lanes |= 1ull << lane;
      for (int instance : reaches[group[lane]].registers)
        unknown.emplace_back(instance, 1ull << lane);
    }
    sim.inject(faults);
    prepare_shift(sim, flush_start - 1, unknown, {}, 0);
    std::vector<int>& first = found[group_index];
    first.assign(group.size(), -1);
    uint64_t seen = 0;
    for (size_t pattern = 0; pattern <= count; pattern++) {
      int begin = pattern == 0 ? flush_start : table_segments[pattern - 1];
      int end = table_segments[pattern];
      uint64_t detected = sim.apply(begin, end, nullptr, nullptr, nullptr) & lanes & ~seen;
      for (size_t lane = 0; lane < group.size(); lane++)
        if ((detected >> lane) & 1)
          first[lane] = static_cast<int>(std::min(pattern, count - 1));
      seen |= detected;
    }
    sim.inject({});
  });
  long detected = 0;
  for (size_t group = 0; group < groups.size(); group++)
    for (size_t lane = 0; lane < groups[group].size(); lane++)
      if (found[group][lane] >= 0) {
        int id = candidates[groups[group][lane]];
        fault_class[id] = C_DT;
        fault_cause[id] = "pattern_shift";
        first_pattern[id] = found[group][lane];
        detected++;
      }
  say("pattern shifts: " + std::to_string(detected) + " of " + std::to_string(candidates.size()) +
      " scan-path and clock classes detected in the shifts of the first " + std::to_string(count) + " patterns", start);
  figures["dt_pattern_shift"] = detected;
}

// COMPACTION AND GRADING
void Generator::compact_and_grade() {
  double start = now();
  std::stable_sort(patterns.begin(), patterns.end(),
                   [](const Pattern& left, const Pattern& right) { return left.kind < right.kind; });
  std::vector<int> detected_ids;
  for (int id : representatives)
    if (fault_class[id] == C_DC)
      detected_ids.push_back(id);

  // Reverse order: a pattern stays only if it detects a class that no later pattern does.
  std::vector<uint8_t> keep(patterns.size(), 0);
  std::vector<uint8_t> covered(detected_ids.size(), 0);
  for (int end = static_cast<int>(patterns.size()); end > 0;) {
    int kind = patterns[end - 1].kind;
    int begin = end;
    while (begin > 0 && end - begin < 64 && patterns[begin - 1].kind == kind)
      begin--;
    std::vector<const Pattern*> pointers;
    for (int index = begin; index < end; index++)
      pointers.push_back(&patterns[index]);
    std::vector<int> live;
    std::vector<int> live_position;
    for (size_t index = 0; index < detected_ids.size(); index++)
      if (!covered[index]) {
        live.push_back(detected_ids[index]);
        live_position.push_back(static_cast<int>(index));
      }
    std::vector<uint64_t> masks = simulate_faults(pointers, kind, live);
    for (size_t index = 0; index < live.size(); index++)
      if (masks[index]) {
        int lane = 63 - __builtin_clzll(masks[index]);
        keep[begin + lane] = 1;
        covered[live_position[index]] = 1;
      }
    end = begin;
  }
  std::vector<Pattern> kept;
  for (size_t index = 0; index < patterns.size(); index++)
    if (keep[index])
      kept.push_back(patterns[index]);
  say("compaction: " + std::to_string(patterns.size()) + " patterns to " + std::to_string(kept.size()));
  patterns.swap(kept);

  // Forward, without dropping: every class's first detecting pattern and its count
  for (int id : detected_ids) {
    first_pattern[id] = -1;
    detections[id] = 0;
  }
  for_each_block([&](size_t begin, int kind, const std::vector<const Pattern*>& pointers) {
    std::vector<uint64_t> masks = simulate_faults(pointers, kind, detected_ids);
    for (size_t index = 0; index < detected_ids.size(); index++) {
      uint64_t mask = masks[index];
      if (!mask)
        continue;
      int id = detected_ids[index];
      if (first_pattern[id] < 0)
        first_pattern[id] = static_cast<int>(begin) + __builtin_ctzll(mask);
      detections[id] += __builtin_popcountll(mask);
    }
  });
  long lost = 0;
  for (int id : detected_ids)
    if (first_pattern[id] < 0) {
      fault_class[id] = C_UD;
      fault_cause[id] = "lost_in_compaction";
      lost++;
    }
  say("grading: " + std::to_string(patterns.size()) + " patterns, " + std::to_string(lost) +
      " classes lost", start);
  figures["lost_in_compaction"] = lost;
}

// A pattern's measure strobes, its load per chain in shift order and its expected unload per
// chain in scan-out order, as the raw file and the tester rows give them.
void Generator::pattern_text(const Block& block, int lane, const Pattern& pattern, int kind, std::string& measure,
                             std::vector<std::string>& loads, std::vector<std::string>& unloads) const {
  measure.clear();
  for (size_t output = 0; output < MEASURED.size(); output++) {
    if (kind == K_RST) {
      measure += 'X';
      continue;
    }
    Word value = block.outputs[output];
    measure += ((value.one >> lane) & 1) ? 'H' : ((value.zero >> lane) & 1) ? 'L' : 'X';
  }
  loads.clear();
  unloads.clear();
  std::vector<std::vector<int>> cell_at(model.chains.size());
  for (size_t chain = 0; chain < model.chains.size(); chain++)
    cell_at[chain].assign(model.chains[chain].length, -1);
  for (size_t cell = 0; cell < cell_instance.size(); cell++)
    cell_at[cell_chain_bit[cell].first][cell_chain_bit[cell].second] = static_cast<int>(cell);
  for (size_t chain = 0; chain < model.chains.size(); chain++) {
    int length = model.chains[chain].length;
    std::string load(shifts, '0');
    for (int row = 0; row < shifts; row++) {
      int bit = shifts - 1 - row;
      if (bit < length) {
        int cell = cell_at[chain][bit];
        load[row] = static_cast<char>('0' + (pattern.loads[cell] ^ cell_parity[cell]));
      }
    }
    std::string unload(shifts, 'X');
    for (int row = 0; row < length; row++) {
      int cell = cell_at[chain][length - 1 - row];
      Word value = block.observed[cell];
      int flip = cell_parity[cell] ^ model.chains[chain].out_parity;
      if ((value.one >> lane) & 1)
        unload[row] = flip ? 'L' : 'H';
      else if ((value.zero >> lane) & 1)
        unload[row] = flip ? 'H' : 'L';
    }
    loads.push_back(load);
    unloads.push_back(unload);
  }
}

// The tester rows of the first patterns from scan entry, as the pattern writer lays them out:
// scan entry from the flush file, each pattern's load (with the previous unload's strobes) and
// capture, and a last unload.
CycleTable Generator::tester_rows(size_t count) {
  CycleTable table;
  table.header = flush.header;
  table.inputs = flush.inputs;
  table.outputs = flush.outputs;
  table.pulsed = flush.pulsed;
  table.rows.assign(flush.rows.begin(), flush.rows.begin() + flush_start);
  auto input = [&](const std::string& name) {
    auto found = std::find(table.inputs.begin(), table.inputs.end(), name);
    if (found == table.inputs.end())
      throw std::runtime_error("the scan flush file has no input column " + name);
    return static_cast<int>(found - table.inputs.begin());
  };
  auto output = [&](const std::string& name) {
    auto found = std::find(table.outputs.begin(), table.outputs.end(), name);
    if (found == table.outputs.end())
      throw std::runtime_error("the scan flush file has no output column " + name);
    return static_cast<int>(table.inputs.size() + (found - table.outputs.begin()));
  };
  std::string held(table.inputs.size() + table.outputs.size(), 'X');
  for (size_t column = 0; column < table.inputs.size(); column++)
    held[column] = table.inputs[column] == "rst_n" || table.inputs[column] == "trst_n" ||
                   table.inputs[column] == "spi_cs_n" ? '1' : '0';
  std::vector<int> scan_in;
  std::vector<int> scan_out;
  for (auto& chain : model.chains) {
    scan_in.push_back(input(chain.scan_in));
    scan_out.push_back(output(chain.scan_out));
  }
  std::vector<int> free_columns;
  for (auto& name : FREE_INPUTS)
    free_columns.push_back(input(name));
  std::vector<int> measured;
  for (auto& name : MEASURED)
    measured.push_back(output(name));
  int test_en = input("test_en");
  int clk = input("clk");
  int adc_clk = input("adc_clk");
  int rst_n = input("rst_n");

  auto shift_rows = [&](const std::vector<std::string>* loads, const std::vector<std::string>* unloads) {
    for (int shift = 0; shift < shifts; shift++) {
      std::string row = held;
      row[test_en] = row[clk] = row[adc_clk] = '1';
      for (size_t chain = 0; chain < model.chains.size(); chain++) {
        if (loads)
          row[scan_in[chain]] = (*loads)[chain][shift];
        if (unloads)
          row[scan_out[chain]] = (*unloads)[chain][shift];
      }
      table.rows.push_back(row);
    }
  };
  table_segments.clear();
  std::vector<std::string> previous;
  size_t made = 0;
  for_each_block([&](size_t begin, int kind, const std::vector<const Pattern*>& pointers) {
    if (begin >= count)
      return;
    Block block;
    simulate_block(frames[kind], pointers, static_cast<int>(cell_instance.size()), block);
    for (size_t index = begin; index < begin + pointers.size() && index < count; index++) {
      std::string measure;
      std::vector<std::string> loads;
      std::vector<std::string> unloads;
      const Pattern& pattern = patterns[index];
      pattern_text(block, static_cast<int>(index - begin), pattern, kind, measure, loads, unloads);
      shift_rows(&loads, previous.empty() ? nullptr : &previous);
      std::string row = held;
      for (size_t input_index = 0; input_index < free_columns.size(); input_index++)
        row[free_columns[input_index]] = static_cast<char>('0' + pattern.free[input_index]);
      std::string strobed = row;
      for (size_t output_index = 0; output_index < measured.size(); output_index++)
        strobed[measured[output_index]] = measure[output_index];
      table.rows.push_back(strobed);
      if (kind == K_RST) {
        std::string reset = row;
        reset[rst_n] = '0';
        table.rows.push_back(reset);
        table.rows.push_back(row);
      } else {
        std::string pulse = row;
        pulse[kind == K_CLK ? clk : adc_clk] = '1';
        table.rows.push_back(pulse);
      }
      row[test_en] = '1';
      table.rows.push_back(row);
      table_segments.push_back(static_cast<int>(table.rows.size()));
      previous = unloads;
      made++;
    }
  });
  shift_rows(nullptr, &previous);
  table_segments.push_back(static_cast<int>(table.rows.size()));
  if (made != count)
    throw std::runtime_error("the tester rows miss patterns");
  return table;
}

// OUTPUTS
void Generator::write_outputs() {
  // Raw patterns with their expected responses
  std::ofstream raw(options.raw);
  raw << "# generated by scripts/atpg/engine.cpp from the final netlist; do not edit\n";
  raw << "raw 1\nchains " << model.chains.size() << "\nshifts " << shifts << "\nscan_in";
  for (auto& chain : model.chains)
    raw << ' ' << chain.scan_in;
  raw << "\nscan_out";
  for (auto& chain : model.chains)
    raw << ' ' << chain.scan_out;
  raw << "\nfree";
  for (auto& name : FREE_INPUTS)
    raw << ' ' << name;
  raw << "\nmeasure";
  for (auto& name : MEASURED)
    raw << ' ' << name;
  raw << "\npatterns " << patterns.size() << "\n";
  for_each_block([&](size_t begin, int kind, const std::vector<const Pattern*>& pointers) {
    Block block;
    simulate_block(frames[kind], pointers, static_cast<int>(cell_instance.size()), block);
    for (size_t index = begin; index < begin + pointers.size(); index++) {
      std::string measure;
      std::vector<std::string> loads;
      std::vector<std::string> unloads;
      pattern_text(block, static_cast<int>(index - begin), patterns[index], kind, measure, loads, unloads);
      raw << "pattern " << index << ' ' << KIND_NAMES[kind] << "\nfree ";
      for (uint8_t bit : patterns[index].free)
        raw << static_cast<int>(bit);
      raw << "\nmeasure " << measure << "\nload";
      for (auto& text : loads)
        raw << ' ' << text;
      raw << "\nunload";
      for (auto& text : unloads)
        raw << ' ' << text;
      raw << "\n";
    }
  });
  raw << "end\n";
  raw.close();
  if (!raw)
    throw std::runtime_error("cannot write " + options.raw);

  // Groups reported on their own: the clock gates, the logic that drives their enables, and the
  // D pins of the flops behind them
  std::vector<uint8_t> enable_logic(model.instances.size(), 0);
  std::vector<int> enable_nets;
  for (int gate : model.gates)
    enable_nets.push_back(model.instances[gate].nets[1 + model.type_of(gate).enable_pin]);
  mark_fanin_logic(enable_logic, enable_nets);
  std::vector<uint8_t> gated_flop(model.instances.size(), 0);
  for (size_t flop = 0; flop < model.flops.size(); flop++)
    gated_flop[model.flops[flop]] = !frames[K_CLK].flop_gates[flop].empty() || !frames[K_ADC].flop_gates[flop].empty();
  const char* group_names[] = {"clock gate cells", "gate enable logic", "D pins behind gates"};
  long group_cells[3] = {static_cast<long>(model.gates.size()), 0, 0};
  for (size_t instance = 0; instance < model.instances.size(); instance++) {
    enable_logic[instance] &= model.gate_index[instance] < 0;
    group_cells[1] += enable_logic[instance];
    group_cells[2] += gated_flop[instance];
  }
  std::vector<std::vector<long>> by_group(3, std::vector<long>(8, 0));

  // Classes of the uncollapsed faults
  std::vector<long> by_class(8, 0);
  std::map<std::string, long> chain_credit;
  std::map<std::string, long> causes;
  std::ofstream table(options.faults);
  table << "instance\tcell\tpin\tstuck\tclass\tcause\tpattern\trepresentative\n";
  for (long id = 0; id < fault_count; id++) {
    int root = representative[id];
    Fault fault = fault_of(static_cast<int>(id));
    int classification = fault_class[root] == C_NONE ? static_cast<int>(C_UD) : fault_class[root];
    std::string cause = fault_cause[root];
    if (unused[fault.instance]) {
      classification = C_UN;
      cause = "unused";
    }
    by_class[classification]++;
    if (classification == C_AU || classification == C_AB || classification == C_UD)
      causes[std::string(CLASS_NAMES[classification]) + " " + cause]++;
    if (classification == C_DT)
      chain_credit[cause]++;
    const CellType& type = model.type_of(fault.instance);
    if (model.gate_index[fault.instance] >= 0)
      by_group[0][classification]++;
    if (enable_logic[fault.instance])
      by_group[1][classification]++;
    if (gated_flop[fault.instance] && type.pins[fault.pin] == "D")
      by_group[2][classification]++;
    table << model.instances[fault.instance].name << '\t' << type.name << '\t' << type.pins[fault.pin] << '\t'
          << fault.value << '\t' << CLASS_NAMES[classification] << '\t' << cause << '\t';
    if (classification == C_DC || (classification == C_DT && cause == "pattern_shift"))
      table << first_pattern[root];
    else if (classification == C_DT)
      table << "chain";
    else
      table << '-';
    table << '\t' << root << '\n';
  }
  table.close();
  if (!table)
    throw std::runtime_error("cannot write " + options.faults);

  // Report
  long dc = by_class[C_DC];
  long dt = by_class[C_DT];
  long re = by_class[C_RE];
  long un = by_class[C_UN];
  double fault_coverage = 100.0 * (dc + dt) / fault_count;
  double test_coverage = 100.0 * (dc + dt) / (fault_count - re - un);
  long per_kind[KINDS] = {0, 0, 0};
  for (auto& pattern : patterns)
    per_kind[pattern.kind]++;
  long rows = flush_start + static_cast<long>(patterns.size()) * (shifts + 3) + per_kind[K_RST] + shifts;
  double microseconds = rows * 0.040;
  std::ofstream report(options.report);
  char line[256];
  report << "Stuck-at coverage of the final netlist\n\n";
  report << "Fault list\n";
  std::snprintf(line, sizeof line, "  standard cells          %ld\n  cell pins               %ld\n",
                static_cast<long>(model.instances.size()), model.pins);
  report << line;
  std::snprintf(line, sizeof line, "  netlist pins            %ld connected, %ld unconnected\n", model.connected_pins,
                model.unconnected_pins);
  report << line;
  std::snprintf(line, sizeof line, "  faults                  %ld (2 per pin, %s)\n", fault_count,
                fault_count == 2 * (model.connected_pins + model.unconnected_pins) ? "equal to the pin count"
                                                                                   : "NOT equal to the pin count");
  report << line;
  std::snprintf(line, sizeof line, "  collapsed classes       %zu\n\n", representatives.size());
  report << line;
  report << "Classes (uncollapsed faults)\n";
  const char* class_text[] = {"", "DC  detected by a capture pattern", "DT  detected by the chain test",
                              "RE  redundant", "AU  ATPG-untestable", "AB  aborted", "UD  undetected",
                              "UN  unused (no output observed)"};
  for (int classification : {C_DC, C_DT, C_RE, C_UN, C_AU, C_AB, C_UD}) {
    std::snprintf(line, sizeof line, "  %-36s %8ld  %6.2f%%\n", class_text[classification], by_class[classification],
                  100.0 * by_class[classification] / fault_count);
    report << line;
  }
  report << "\nChain-test credit (uncollapsed faults)\n";
  const std::pair<const char*, const char*> credits[] = {
      {"flush", "the scan flush from unknown"},
      {"held_start", "the flush, held element at 0 and at 1"},
      {"pattern_shift", "the shifts of the first patterns"}};
  for (auto& [cause, text] : credits) {
    std::snprintf(line, sizeof line, "  %-44s %8ld\n", text, chain_credit[cause]);
    report << line;
  }
  report << "\nGroups (uncollapsed faults)\n";
  std::snprintf(line, sizeof line, "  %-22s %6s %8s %7s %7s %7s %7s %7s %7s %7s\n", "group", "cells", "faults", "DC",
                "DT", "RE", "UN", "AU", "AB", "UD");
  report << line;
  for (int group = 0; group < 3; group++) {
    const std::vector<long>& counts = by_group[group];
    long total = 0;
    for (long count : counts)
      total += count;
    std::snprintf(line, sizeof line, "  %-22s %6ld %8ld %7ld %7ld %7ld %7ld %7ld %7ld %7ld\n", group_names[group],
                  group_cells[group], total, counts[C_DC], counts[C_DT], counts[C_RE], counts[C_UN], counts[C_AU],
                  counts[C_AB], counts[C_UD]);
    report << line;
  }
  report << "\nCauses of the faults not detected\n";
  for (auto& [name, count] : causes) {
    std::snprintf(line, sizeof line, "  %-36s %8ld\n", name.c_str(), count);
    report << line;
  }
  std::snprintf(line, sizeof line, "\nFault coverage            %.2f%%  (DC + DT) / all faults\n", fault_coverage);
  report << line;
  std::snprintf(line, sizeof line, "Test coverage             %.2f%%  (DC + DT) / (all faults - RE - UN)\n\n",
                test_coverage);
  report << line;
  std::snprintf(line, sizeof line, "Patterns                  %zu (capture on clk %ld, adc_clk %ld, reset %ld)\n",
                patterns.size(), per_kind[K_CLK], per_kind[K_ADC], per_kind[K_RST]);
  report << line;
  std::snprintf(line, sizeof line,
                "Tester cycles             %ld at 40 ns: one scan entry, %d shifts and 3 rows a pattern, 1 more\n"
                "                          a reset capture, one final unload\n", rows, shifts);
  report << line;
  std::snprintf(line, sizeof line, "Tester time at 25 MHz     %.1f us in one file\n\n", microseconds);
  report << line;
  report << "Generator\n";
  for (auto& text : log_lines)
    report << "  " << text << "\n";
  report.close();
  if (!report)
    throw std::runtime_error("cannot write " + options.report);
  std::printf("FIGURE atpg_patterns %zu\n", patterns.size());
  std::printf("FIGURE atpg_test_coverage %.2f\n", test_coverage);
  std::printf("FIGURE atpg_fault_coverage %.2f\n", fault_coverage);
}

// A pattern file replayed on the model, good machine only
void Generator::check_file(const std::string& path) {
  CycleTable table = read_cycle_table(path);
  CycleSim sim(model, table);
  long strobes = 0;
  long mismatches = 0;
  std::string first;
  double start = now();
  sim.apply(0, static_cast<int>(table.rows.size()), &strobes, &mismatches, &first);
  say("check " + path + ": " + std::to_string(table.rows.size()) + " rows, " + std::to_string(strobes) + " strobes, " +
      std::to_string(mismatches) + " mismatches" + (mismatches ? " (" + first + ")" : ""), start);
  if (mismatches || strobes == 0)
    throw std::runtime_error("the pattern file does not replay on the model");
}

}  // namespace

int main(int argc, char** argv) {
  Generator generator;
  Options& options = generator.options;
  for (int index = 1; index < argc; index++) {
    std::string argument = argv[index];
    auto value = [&]() -> std::string {
      if (index + 1 >= argc)
        throw std::runtime_error(argument + " needs a value");
      return argv[++index];
    };
    try {
      if (argument == "--model") options.model = value();
      else if (argument == "--flush") options.flush = value();
      else if (argument == "--raw") options.raw = value();
      else if (argument == "--faults") options.faults = value();
      else if (argument == "--report") options.report = value();
      else if (argument == "--check") options.checks.push_back(value());
      else if (argument == "--threads") options.threads = std::stoi(value());
      else if (argument == "--seed") options.seed = std::stoull(value());
      else if (argument == "--gated-capture") options.gated_capture = value();
      else throw std::runtime_error("unknown option " + argument);
    } catch (const std::exception& error) {
      std::fprintf(stderr, "FAIL arguments: %s\n", error.what());
      return 2;
    }
  }
  try {
    if (options.model.empty() || options.flush.empty())
      throw std::runtime_error("--model and --flush are required");
    if (options.gated_capture != "enable" && options.gated_capture != "always" && options.gated_capture != "never")
      throw std::runtime_error("--gated-capture takes enable, always or never");
    double start = now();
    generator.setup();
    if (!options.checks.empty()) {
      for (auto& path : options.checks)
        generator.check_file(path);
      std::printf("PASS check\n");
      return 0;
    }
    if (options.raw.empty() || options.faults.empty() || options.report.empty())
      throw std::runtime_error("--raw, --faults and --report are required");
    generator.build_faults();
    generator.random_phase();
    generator.deterministic_phase();
    generator.chain_test();
    generator.gate_clock_credit();
    std::vector<int> untested;
    for (int id : generator.untested_after_search)
      if (generator.fault_class[id] == C_NONE)
        untested.push_back(id);
    generator.classify_untested(untested);
    generator.compact_and_grade();
    generator.pattern_shifts();
    std::printf("run time %d s at %d threads\n", static_cast<int>(now() - start), options.threads);
    generator.write_outputs();
    if (generator.replay_failed)
      throw std::runtime_error("the model does not replay the first patterns as the generator expects them");
  } catch (const std::exception& error) {
    std::fprintf(stderr, "FAIL atpg: %s\n", error.what());
    return 1;
  }
  std::printf("PASS atpg\n");
  return 0;
}
