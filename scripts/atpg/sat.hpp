// Small conflict-driven clause-learning solver for the test generator's cone problems.
#pragma once

#include <cstdint>
#include <vector>

namespace atpg {

// Literal 2v is variable v true, 2v + 1 is v false. Variable 0 is fixed true, so literal 0 is the
// constant true and literal 1 the constant false.
using Lit = int;
constexpr Lit TRUE_LIT = 0;
constexpr Lit FALSE_LIT = 1;
inline Lit negate(Lit literal) { return literal ^ 1; }
inline int var_of(Lit literal) { return literal >> 1; }

enum class Result { satisfiable, unsatisfiable, unknown };

class Solver {
public:
  Solver() { new_var(); add_clause({TRUE_LIT}); }

  int new_var() {
    int variable = static_cast<int>(value_.size());
    value_.push_back(0);
    level_.push_back(0);
    reason_.push_back(-1);
    activity_.push_back(0.0);
    phase_.push_back(1);
    heap_index_.push_back(-1);
    watches_.emplace_back();
    watches_.emplace_back();
    heap_insert(variable);
    return variable;
  }

  int variables() const { return static_cast<int>(value_.size()); }

  // A clause is kept as given; duplicates and tautologies are removed first.
  void add_clause(std::vector<Lit> literals) {
    if (unsatisfiable_)
      return;
    std::vector<Lit> kept;
    for (Lit literal : literals) {
      int current = literal_value(literal);
      if (current == 1 && level_[var_of(literal)] == 0)
        return;
      if (current == -1 && level_[var_of(literal)] == 0)
        continue;
      bool seen = false;
      for (Lit other : kept) {
        if (other == literal)
          seen = true;
        if (other == negate(literal))
          return;
      }
      if (!seen)
        kept.push_back(literal);
    }
    if (kept.empty()) {
      unsatisfiable_ = true;
      return;
    }
    if (kept.size() == 1) {
      if (!enqueue(kept[0], -1) || propagate() >= 0)
        unsatisfiable_ = true;
      return;
    }
    attach(kept);
  }

  // Assumptions are decided first; a false assumption ends the search as unsatisfiable.
  // The propagation limit bounds the work of a search that meets few conflicts, so that a
  // result never depends on the machine's speed.
  Result solve(const std::vector<Lit>& assumptions, int64_t conflict_limit, int64_t propagation_limit = 20000000) {
    if (unsatisfiable_)
      return Result::unsatisfiable;
    backtrack(0);
    propagations_ = 0;
    int64_t conflicts = 0;
    int64_t restart_limit = 100;
    int64_t restart_conflicts = 0;
    int restart_count = 0;
    while (true) {
      int conflict = propagate();
      if (conflict >= 0) {
        conflicts++;
        restart_conflicts++;
        if (decision_level() == 0) {
          unsatisfiable_ = true;
          return Result::unsatisfiable;
        }
        std::vector<Lit> learnt;
        int back_level = analyze(conflict, learnt);
        backtrack(back_level);
        if (learnt.size() == 1) {
          enqueue(learnt[0], -1);
        } else {
          int index = attach(learnt);
          enqueue(learnt[0], index);
        }
        decay();
        if (conflicts >= conflict_limit) {
          backtrack(0);
          return Result::unknown;
        }
        if (restart_conflicts >= restart_limit) {
          restart_conflicts = 0;
          restart_count++;
          restart_limit = 100 * luby(restart_count);
          backtrack(0);
        }
        continue;
      }
      if (propagations_ > propagation_limit) {
        backtrack(0);
        return Result::unknown;
      }
      Lit next = -1;
      while (decision_level() < static_cast<int>(assumptions.size())) {
        Lit assumption = assumptions[decision_level()];
        int current = literal_value(assumption);
        if (current == 1) {
          trail_limits_.push_back(static_cast<int>(trail_.size()));
        } else if (current == -1) {
          backtrack(0);
          return Result::unsatisfiable;
        } else {
          next = assumption;
          break;
        }
      }
      if (next < 0) {
        int variable = pick();
        if (variable < 0) {
          model_.assign(value_.begin(), value_.end());
          backtrack(0);
          return Result::satisfiable;
        }
        next = 2 * variable + (phase_[variable] ? 0 : 1);
      }
      trail_limits_.push_back(static_cast<int>(trail_.size()));
      enqueue(next, -1);
    }
  }

  bool model_true(Lit literal) const {
    int8_t assigned = model_[var_of(literal)];
    return (literal & 1) ? assigned == -1 : assigned == 1;
  }

private:
  std::vector<int8_t> value_;  // 1 true, -1 false, 0 free
  std::vector<int> level_;
  std::vector<int> reason_;
  std::vector<double> activity_;
  std::vector<int8_t> phase_;
  std::vector<int> heap_;
  std::vector<int> heap_index_;
  std::vector<std::vector<int>> watches_;
  std::vector<int> clauses_;  // size, literals...
  std::vector<Lit> trail_;
  std::vector<int> trail_limits_;
  std::vector<int8_t> model_;
  std::vector<int8_t> seen_;
  size_t head_ = 0;
  int64_t propagations_ = 0;
  double increment_ = 1.0;
  bool unsatisfiable_ = false;

  int decision_level() const { return static_cast<int>(trail_limits_.size()); }

  int literal_value(Lit literal) const {
    int8_t assigned = value_[var_of(literal)];
    return (literal & 1) ? -assigned : assigned;
  }

  static int64_t luby(int index) {
    int64_t size = 1;
    int sequence = 0;
    while (size < index + 1) {
      sequence++;
      size = 2 * size + 1;
    }
    int64_t position = index;
    while (size - 1 != position) {
      size = (size - 1) >> 1;
      sequence--;
      position = position % size;
    }
    return int64_t(1) << sequence;
  }

  int attach(const std::vector<Lit>& literals) {
    int index = static_cast<int>(clauses_.size());
    clauses_.push_back(static_cast<int>(literals.size()));
    clauses_.insert(clauses_.end(), literals.begin(), literals.end());
    watches_[negate(literals[0])].push_back(index);
    watches_[negate(literals[1])].push_back(index);
    return index;
  }

  bool enqueue(Lit literal, int reason) {
    int current = literal_value(literal);
    if (current != 0)
      return current == 1;
    int variable = var_of(literal);
    value_[variable] = (literal & 1) ? -1 : 1;
    level_[variable] = decision_level();
    reason_[variable] = reason;
    trail_.push_back(literal);
    return true;
  }

  // Returns the index of a conflicting clause, or -1.
  int propagate() {
    while (head_ < trail_.size()) {
      Lit assigned = trail_[head_++];
      std::vector<int>& list = watches_[assigned];
      propagations_ += static_cast<int64_t>(list.size()) + 1;
      size_t keep = 0;
      for (size_t position = 0; position < list.size(); position++) {
        int index = list[position];
        int* literals = &clauses_[index + 1];
        int size = clauses_[index];
        Lit false_literal = negate(assigned);
        if (literals[0] == false_literal) {
          literals[0] = literals[1];
          literals[1] = false_literal;
        }
        if (literal_value(literals[0]) == 1) {
          list[keep++] = index;
          continue;
        }
        bool moved = false;
        for (int other = 2; other < size; other++) {
          if (literal_value(literals[other]) != -1) {
            literals[1] = literals[other];
            literals[other] = false_literal;
            watches_[negate(literals[1])].push_back(index);
            moved = true;
            break;
          }
        }
        if (moved)
          continue;
        list[keep++] = index;
        if (!enqueue(literals[0], index)) {
          for (position++; position < list.size(); position++)
            list[keep++] = list[position];
          list.resize(keep);
          head_ = trail_.size();
          return index;
        }
      }
      list.resize(keep);
    }
    return -1;
  }

  int analyze(int conflict, std::vector<Lit>& learnt) {
    if (seen_.size() < value_.size())
      seen_.resize(value_.size(), 0);
    learnt.assign(1, 0);
    int pending = 0;
    Lit literal = -1;
    int index = static_cast<int>(trail_.size()) - 1;
    int clause = conflict;
    do {
      int size = clauses_[clause];
      for (int position = (literal < 0 ? 0 : 1); position < size; position++) {
        Lit other = clauses_[clause + 1 + position];
        int variable = var_of(other);
        if (seen_[variable] || level_[variable] == 0)
          continue;
        seen_[variable] = 1;
        bump(variable);
        if (level_[variable] >= decision_level())
          pending++;
        else
          learnt.push_back(other);
      }
      while (!seen_[var_of(trail_[index])])
        index--;
      literal = trail_[index];
      index--;
      clause = reason_[var_of(literal)];
      seen_[var_of(literal)] = 0;
      pending--;
    } while (pending > 0);
    learnt[0] = negate(literal);
    int back_level = 0;
    size_t highest = 1;
    for (size_t position = 1; position < learnt.size(); position++) {
      int variable_level = level_[var_of(learnt[position])];
      if (variable_level > back_level) {
        back_level = variable_level;
        highest = position;
      }
    }
    if (learnt.size() > 1)
      std::swap(learnt[1], learnt[highest]);
    for (size_t position = 1; position < learnt.size(); position++)
      seen_[var_of(learnt[position])] = 0;
    return back_level;
  }

  void backtrack(int target) {
    if (decision_level() <= target)
      return;
    int stop = trail_limits_[target];
    for (int position = static_cast<int>(trail_.size()) - 1; position >= stop; position--) {
      int variable = var_of(trail_[position]);
      phase_[variable] = value_[variable] == 1;
      value_[variable] = 0;
      reason_[variable] = -1;
      if (heap_index_[variable] < 0)
        heap_insert(variable);
    }
    trail_.resize(stop);
    trail_limits_.resize(target);
    head_ = trail_.size();
  }

  // ACTIVITY HEAP
  void bump(int variable) {
    activity_[variable] += increment_;
    if (activity_[variable] > 1e100) {
      for (double& activity : activity_)
        activity *= 1e-100;
      increment_ *= 1e-100;
    }
    if (heap_index_[variable] >= 0)
      heap_up(heap_index_[variable]);
  }

  void decay() { increment_ *= 1.0 / 0.95; }

  int pick() {
    while (!heap_.empty()) {
      int variable = heap_[0];
      heap_remove_top();
      if (value_[variable] == 0)
        return variable;
    }
    return -1;
  }

  bool before(int left, int right) const {
    if (activity_[left] != activity_[right])
      return activity_[left] > activity_[right];
    return left < right;
  }

  void heap_insert(int variable) {
    heap_index_[variable] = static_cast<int>(heap_.size());
    heap_.push_back(variable);
    heap_up(heap_index_[variable]);
  }

  void heap_up(int position) {
    int variable = heap_[position];
    while (position > 0) {
      int parent = (position - 1) / 2;
      if (!before(variable, heap_[parent]))
        break;
      heap_[position] = heap_[parent];
      heap_index_[heap_[position]] = position;
      position = parent;
    }
    heap_[position] = variable;
    heap_index_[variable] = position;
  }

  void heap_remove_top() {
    int top = heap_[0];
    heap_index_[top] = -1;
    int last = heap_.back();
    heap_.pop_back();
    if (heap_.empty())
      return;
    int position = 0;
    int size = static_cast<int>(heap_.size());
    while (true) {
      int child = 2 * position + 1;
      if (child >= size)
        break;
      if (child + 1 < size && before(heap_[child + 1], heap_[child]))
        child++;
      if (!before(heap_[child], last))
        break;
      heap_[position] = heap_[child];
      heap_index_[heap_[position]] = position;
      position = child;
    }
    heap_[position] = last;
    heap_index_[last] = position;
  }
};

}  // namespace atpg
