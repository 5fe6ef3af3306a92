#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

CAPTURE_KINDS = ("clk", "adc_clk", "rst_n")
HELD_HIGH = ("rst_n", "trst_n", "spi_cs_n")
TESTER_CONTROLS = ("rst_n", "trst_n", "tck", "tms", "tdi", "test_en", "clk", "adc_clk", "spi_cs_n")
PULSED = ("clk", "adc_clk")
ENTRY_LABEL = "test_en high"
FLUSH_LABEL = "0011 flush"
LEAVE_LABEL = "leave"


class FormatError(Exception):
    pass


# RAW PATTERNS
class Pattern:
    def __init__(self, index, kind):
        self.index = index
        self.kind = kind
        self.free = None
        self.measure = None
        self.load = None
        self.unload = None


class RawPatterns:
    def __init__(self, path):
        self.path = path
        self.lines = self.read_lines(path)
        self.position = 0
        self.read_header()
        self.patterns = [self.read_pattern(index) for index in range(self.count)]
        self.expect_word("end")
        if self.position != len(self.lines):
            number, _ = self.lines[self.position]
            raise FormatError(f"{path}:{number}: text after 'end'")

    @staticmethod
    def read_lines(path):
        lines = []
        for number, line in enumerate(Path(path).read_text().splitlines(), start=1):
            if not line.strip() or line.startswith("#"):
                continue
            lines.append((number, line.split()))
        return lines

    def next_line(self, keyword):
        if self.position >= len(self.lines):
            raise FormatError(f"{self.path}: the file ends where '{keyword}' is due")
        number, words = self.lines[self.position]
        if words[0] != keyword:
            raise FormatError(f"{self.path}:{number}: '{words[0]}' where '{keyword}' is due")
        self.position += 1
        return number, words[1:]

    def expect_word(self, keyword):
        number, words = self.next_line(keyword)
        if words:
            raise FormatError(f"{self.path}:{number}: '{keyword}' takes no value")

    def number(self, keyword):
        number, words = self.next_line(keyword)
        if len(words) != 1 or not words[0].isdigit():
            raise FormatError(f"{self.path}:{number}: '{keyword}' takes one count")
        return int(words[0])

    def names(self, keyword, count=None):
        number, words = self.next_line(keyword)
        if not words or (count is not None and len(words) != count):
            raise FormatError(f"{self.path}:{number}: '{keyword}' lists {len(words)} pins, {count} expected")
        if len(set(words)) != len(words):
            raise FormatError(f"{self.path}:{number}: '{keyword}' names a pin twice")
        return words

    def read_header(self):
        number, words = self.next_line("raw")
        if words != ["1"]:
            raise FormatError(f"{self.path}:{number}: raw format {' '.join(words)}, only 1 is read")
        self.chains = self.number("chains")
        self.shifts = self.number("shifts")
        self.scan_in = self.names("scan_in", self.chains)
        self.scan_out = self.names("scan_out", self.chains)
        self.free = self.names("free")
        self.measure = self.names("measure")
        self.count = self.number("patterns")
        if self.chains == 0 or self.shifts == 0 or self.count == 0:
            raise FormatError(f"{self.path}: chains, shifts and patterns must not be 0")
        for pin in self.free + self.scan_in:
            if pin in TESTER_CONTROLS:
                raise FormatError(f"{self.path}: {pin} is held by the tester, so it cannot be free or a scan input")

    def strings(self, keyword, count, length, alphabet):
        number, words = self.next_line(keyword)
        if len(words) != count:
            raise FormatError(f"{self.path}:{number}: '{keyword}' has {len(words)} strings, {count} expected")
        for word in words:
            if len(word) != length:
                raise FormatError(f"{self.path}:{number}: '{keyword}' string of {len(word)} characters, "
                                  f"{length} expected")
            if word.strip(alphabet):
                raise FormatError(f"{self.path}:{number}: '{keyword}' holds characters other than {alphabet}")
        return words

    def read_pattern(self, index):
        number, words = self.next_line("pattern")
        if len(words) != 2 or words[0] != str(index) or words[1] not in CAPTURE_KINDS:
            raise FormatError(f"{self.path}:{number}: expected 'pattern {index} "
                              f"{'|'.join(CAPTURE_KINDS)}', found '{' '.join(words)}'")
        pattern = Pattern(index, words[1])
        pattern.free = self.strings("free", 1, len(self.free), "01")[0]
        pattern.measure = self.strings("measure", 1, len(self.measure), "LHX")[0]
        pattern.load = self.strings("load", self.chains, self.shifts, "01")
        pattern.unload = self.strings("unload", self.chains, self.shifts, "LHX")
        return pattern


# SCAN FLUSH FILE
class FlushFile:
    def __init__(self, path):
        self.path = path
        lines = Path(path).read_text().splitlines()
        try:
            vectors = lines.index("vectors")
        except ValueError:
            raise FormatError(f"{path}: no 'vectors' line") from None
        self.header = lines[:vectors + 1]
        self.inputs = self.header_names("inputs")
        self.outputs = self.header_names("outputs")
        pulsed = {line.split()[1] for line in self.header if line.startswith("pulse ")}
        for pin in PULSED:
            if pin not in pulsed:
                raise FormatError(f"{path}: {pin} is not a pulsed input")

        body = lines[vectors + 1:]
        if not body or body[-1] != "end":
            raise FormatError(f"{path}: the vectors do not close with 'end'")
        labels = [number for number, line in enumerate(body) if line.startswith("#")]
        entry_label = self.find_label(body, labels, ENTRY_LABEL)
        entry_end = next((number for number in labels if number > entry_label), None)
        if entry_end is None or FLUSH_LABEL not in body[entry_end]:
            raise FormatError(f"{path}: the '{ENTRY_LABEL}' rows are not followed by the '{FLUSH_LABEL}' label")
        leave_label = self.find_label(body, labels, LEAVE_LABEL)
        self.entry = body[:entry_end]
        self.leave = body[leave_label:-1]

        rows = [line for line in self.entry + self.leave if line.strip() and not line.startswith("#")]
        self.widths, self.gaps = self.layout(rows[0])
        for row in rows:
            if self.layout(row)[0] != self.widths:
                raise FormatError(f"{path}: row '{row}' does not follow the column layout of '{rows[0]}'")
        entry_rows = ["".join(line.split()) for line in body[entry_label + 1:entry_end] if line.strip()]
        if "test_en" not in self.inputs:
            raise FormatError(f"{path}: test_en is not a column")
        test_en = self.inputs.index("test_en")
        if not entry_rows or any(row[test_en] != "1" for row in entry_rows):
            raise FormatError(f"{path}: the '{ENTRY_LABEL}' rows do not hold test_en high")

    def header_names(self, keyword):
        for line in self.header:
            words = line.split()
            if words and words[0] == keyword:
                return words[1:]
        raise FormatError(f"{self.path}: no '{keyword}' line in the header")

    def find_label(self, body, labels, text):
        found = [number for number in labels if body[number].lstrip("# ").startswith(text)]
        if len(found) != 1:
            raise FormatError(f"{self.path}: {len(found)} '{text}' labels, 1 expected")
        return found[0]

    def layout(self, row):
        fields = re.findall(r"(\S+)(\s*)", row)
        widths = [len(field) for field, _ in fields]
        if sum(widths) != len(self.inputs) + len(self.outputs):
            raise FormatError(f"{self.path}: row '{row}' has {sum(widths)} columns, the header gives "
                              f"{len(self.inputs) + len(self.outputs)}")
        return widths, [gap for _, gap in fields]

    def format(self, levels, strobes):
        flat = "".join(levels[pin] for pin in self.inputs) + "".join(strobes.get(pin, "X") for pin in self.outputs)
        fields = []
        start = 0
        for width, gap in zip(self.widths, self.gaps):
            fields.append(flat[start:start + width] + gap)
            start += width
        return "".join(fields).rstrip()


# PATTERN ROWS
class Writer:
    def __init__(self, raw, flush):
        self.raw = raw
        self.flush = flush
        for pin in raw.scan_in + raw.free + list(TESTER_CONTROLS):
            if pin not in flush.inputs:
                raise FormatError(f"{flush.path}: input {pin} of the patterns is not a column")
        for pin in raw.scan_out + raw.measure:
            if pin not in flush.outputs:
                raise FormatError(f"{flush.path}: output {pin} of the patterns is not a column")
        self.held = {pin: "1" if pin in HELD_HIGH else "0" for pin in flush.inputs}

    def levels(self, **settings):
        levels = dict(self.held)
        levels.update(settings)
        return levels

    def shift_rows(self, load, unload):
        """Scan-in from load (None gives 0), strobes from unload (None strobes nothing)."""
        raw = self.raw
        rows = []
        for shift in range(raw.shifts):
            levels = self.levels(test_en="1", clk="1", adc_clk="1")
            for chain, pin in enumerate(raw.scan_in):
                levels[pin] = load[chain][shift] if load else "0"
            strobes = {}
            if unload:
                for chain, pin in enumerate(raw.scan_out):
                    strobes[pin] = unload[chain][shift]
            rows.append(self.flush.format(levels, strobes))
        return rows

    def capture_rows(self, pattern):
        raw = self.raw
        free = dict(zip(raw.free, pattern.free))
        rows = [self.flush.format(self.levels(**free), dict(zip(raw.measure, pattern.measure)))]
        if pattern.kind == "rst_n":
            rows.append(self.flush.format(self.levels(**free, rst_n="0"), {}))
            rows.append(self.flush.format(self.levels(**free), {}))
        else:
            rows.append(self.flush.format(self.levels(**free, **{pattern.kind: "1"}), {}))
        rows.append(self.flush.format(self.levels(**free, test_en="1"), {}))
        return rows

    def file_lines(self, patterns, title):
        header = self.flush.header
        if header[0].startswith("#"):
            header = header[1:]
        lines = [f"# {title}", "# written by scripts/atpg/write_tester.py from the test generator's raw patterns"]
        lines += header
        lines += self.flush.entry
        previous = None
        for pattern in patterns:
            lines.append(f"# pattern {pattern.index} load")
            lines += self.shift_rows(pattern.load, previous.unload if previous else None)
            lines.append(f"# pattern {pattern.index} capture {pattern.kind}")
            lines += self.capture_rows(pattern)
            previous = pattern
        lines.append(f"# pattern {previous.index} unload")
        lines += self.shift_rows(None, previous.unload)
        lines += self.flush.leave
        lines.append("end")
        return lines


def single_lines(writer, pattern):
    return writer.file_lines([pattern], f"Stuck-at scan pattern {pattern.index} alone, from scan entry")


def first_lines(writer, count):
    return writer.file_lines(writer.raw.patterns[:count], f"Stuck-at scan patterns 0 to {count - 1}, from scan entry")


def count_rows(lines):
    vectors = lines.index("vectors")
    return sum(1 for line in lines[vectors + 1:-1] if line and not line.startswith("#"))


def write_file(path, lines):
    temporary = Path(f"{path}.new")
    temporary.write_text("\n".join(lines) + "\n")
    return temporary


def main():
    parser = argparse.ArgumentParser(description="Write tester pattern files from the test generator's raw patterns.")
    parser.add_argument("--raw", required=True)
    parser.add_argument("--flush", required=True, help="scan flush pattern file, for its header, entry and leave rows")
    parser.add_argument("--out-dir", help="folder of the chunk files atpg_patterns_NN.txt")
    parser.add_argument("--chunk-size", type=int, default=50)
    parser.add_argument("--list", help="file that lists the chunk files in order, written last")
    parser.add_argument("--single", type=int, help="write pattern K alone into --out")
    parser.add_argument("--out")
    arguments = parser.parse_args()
    if (arguments.single is None) == (arguments.out_dir is None):
        parser.error("give either --out-dir or --single with --out")
    if arguments.single is not None and not arguments.out:
        parser.error("--single needs --out")
    if arguments.chunk_size < 1:
        parser.error("--chunk-size must be 1 or more")

    try:
        raw = RawPatterns(arguments.raw)
        flush = FlushFile(arguments.flush)
        writer = Writer(raw, flush)
    except (FormatError, OSError) as error:
        print(f"FAIL write_tester: {error}")
        return 1
    patterns = raw.patterns

    # SINGLE PATTERN
    if arguments.single is not None:
        if not 0 <= arguments.single < raw.count:
            print(f"FAIL write_tester: pattern {arguments.single} is not among the {raw.count} patterns")
            return 1
        pattern = patterns[arguments.single]
        lines = single_lines(writer, pattern)
        write_file(arguments.out, lines).replace(arguments.out)
        print(f"wrote {arguments.out}: pattern {pattern.index}, {count_rows(lines)} rows")
        return 0

    # CHUNKS
    # A shorter pattern set must leave no chunk of an earlier run behind, and the list is written
    # last, so that it stands only beside a complete set.
    out_dir = Path(arguments.out_dir)
    out_dir.mkdir(parents=True, exist_ok=True)
    if arguments.list:
        Path(arguments.list).unlink(missing_ok=True)
    for old in out_dir.glob("atpg_patterns_[0-9]*.txt"):
        old.unlink()
    chunks = (raw.count + arguments.chunk_size - 1) // arguments.chunk_size
    digits = max(2, len(str(chunks - 1)))
    names = []
    written = []
    for chunk in range(chunks):
        part = patterns[chunk * arguments.chunk_size:(chunk + 1) * arguments.chunk_size]
        name = f"atpg_patterns_{chunk:0{digits}d}.txt"
        title = (f"Stuck-at scan patterns {part[0].index} to {part[-1].index} of {raw.count} "
                 f"(chunk {chunk} of {chunks}), from scan entry")
        lines = writer.file_lines(part, title)
        written.append((write_file(out_dir / name, lines), out_dir / name))
        names.append(name)
        print(f"chunk {name}: patterns {part[0].index} to {part[-1].index}, {count_rows(lines)} rows")
    for temporary, final in written:
        temporary.replace(final)
    if arguments.list:
        write_file(arguments.list, names).replace(arguments.list)
    print(f"FIGURE atpg_chunks {chunks} files of up to {arguments.chunk_size} patterns, {raw.count} patterns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
