#!/usr/bin/env python3
import re
import sys

GATE_CELL = "sg13g2_slgcp_1"


def statements(section):
    """Yield each net of a DEF NETS section as its text, up to and including its semicolon."""
    start = 0
    for found in re.finditer(r";\s*\n", section):
        yield section[start:found.end()]
        start = found.end()


def main():
    source, target = sys.argv[1], sys.argv[2]
    text = open(source).read()
    gate = re.search(rf"^\s+- (\S+) {GATE_CELL} ", text, re.M).group(1)
    begin = re.search(r"^NETS \d+ ;\n", text, re.M).end()
    end = text.index("END NETS", begin)
    nets = list(statements(text[begin:end]))

    # The gate's net, then down its first clock buffers to a net with a register on it.
    gate_index = next(index for index, net in enumerate(nets) if f"( {gate} GCLK )" in net)
    leaf_index, register = gate_index, None
    while register is None:
        buffer = re.search(r"\( (\S+) A \)", nets[leaf_index]).group(1)
        leaf_index = next(index for index, net in enumerate(nets) if f"( {buffer} X )" in net)
        found = re.search(r"\( (\S+) CLK \)", nets[leaf_index])
        register = found.group(0) if found else None

    nets[leaf_index] = nets[leaf_index].replace(register, "", 1)
    nets[gate_index] = nets[gate_index].replace(f"( {gate} GCLK )", f"( {gate} GCLK ) {register}", 1)
    open(target, "w").write(text[:begin] + "".join(nets) + text[end:])
    print(f"{register} moved onto the net of {gate}")


if __name__ == "__main__":
    main()
