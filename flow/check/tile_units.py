import re
import textwrap

# units of the tile, by hierarchy and by the tile's own registers
hierarchy = {
    "u_chain_node": "configuration chain",
    "u_hb1": "hb1",
    "u_hb2": "hb2",
    "u_nco": "NCO and sine table",
    "u_mixer": "mixer",
    "u_isinc": "inverse sinc",
    "u_output_stage": "output stage",
}
top_registers = {
    "x_i": "input capture",
    "x_q": "input capture",
    "load": "input capture",
    "bypass_delay": "control delays",
    "mute_delay": "control delays",
    "ft_out": "feedthrough",
}

# asap7 cells name their outputs from this set; every other pin is an input
output_pins = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}


def unit_by_name(name):
    if "/" in name:
        return hierarchy.get(name.split("/")[0])
    match = re.match(r"(\w+)(\[\d+\])?\$", name)
    return top_registers.get(match.group(1)) if match else None


def milliwatts(watts):
    return f"{watts * 1e3:.4f}"


def print_table(title, headings, rows):
    print(textwrap.fill(title, 116))
    print()
    widths = [max(len(row[i]) for row in [headings] + rows) for i in range(len(headings))]
    numeric = [all(re.fullmatch(r"[-+\d.,]*", row[i]) for row in rows) for i in range(len(headings))]
    border = "  ".join("=" * width for width in widths)
    print(border)
    for row in [headings, None] + rows:
        if row is None:
            print(border)
            continue
        print("  ".join(cell.rjust(width) if right else cell.ljust(width)
                        for cell, width, right in zip(row, widths, numeric)).rstrip())
    print(border)
    print()
