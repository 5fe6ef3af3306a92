#!/usr/bin/env python3
import re
import sys

SYNC = r"u_core.u_spi_slave.u_pin_sync.stage1\[2\]$_DFF_PN0_"
MISO = "u_core.u_spi_slave.spi_miso$_DFFE_PN0P_"
DELAY_BUFFER = re.compile(r"\( (u_pad_spi_sck_sync_clock_\S*) X \)")


def statements(section):
    """Yield each net of a DEF NETS section as its text, up to and including its semicolon."""
    start = 0
    for found in re.finditer(r";\s*\n", section):
        yield section[start:found.end()]
        start = found.end()


def net_with(nets, token):
    return next(index for index, net in enumerate(nets) if token in net)


def main():
    source, target = sys.argv[1], sys.argv[2]
    text = open(source).read()
    begin = re.search(r"^NETS \d+ ;\n", text, re.M).end()
    end = text.index("END NETS", begin)
    nets = list(statements(text[begin:end]))

    # Up the delay buffers from the synchronizer's clock pin to the tree's net above them.
    sync_pin = f"( {SYNC} CLK )"
    miso_pin = f"( {MISO} CLK )"
    lower = net_with(nets, sync_pin)
    upper = lower
    while True:
        found = DELAY_BUFFER.search(nets[upper])
        if not found:
            break
        upper = net_with(nets, f"( {found.group(1)} A )")
    if upper == lower:
        raise SystemExit("no delay buffer drives the synchronizer's clock")

    # The MISO register takes the delayed clock and the synchronizer the tree's.
    miso = net_with(nets, miso_pin)
    nets[miso] = nets[miso].replace(miso_pin, "", 1)
    nets[lower] = nets[lower].replace(sync_pin, miso_pin, 1)
    nets[upper] = re.sub(r"( - \S+)", lambda found: f"{found.group(1)} {sync_pin}", nets[upper], count=1)
    open(target, "w").write(text[:begin] + "".join(nets) + text[end:])
    print(f"{MISO} moved below the delay buffers and {SYNC} above them")


if __name__ == "__main__":
    main()
