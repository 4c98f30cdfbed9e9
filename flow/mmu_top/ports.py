import math
import re
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
PACKAGE = ROOT / "rtl/pkg/mmu_pkg.sv"
SOURCES = {
    "mmu_top": ROOT / "rtl/top/mmu_top.sv",
    "link_bank": ROOT / "rtl/bank/link_bank.sv",
    "victim_select": ROOT / "rtl/select/victim_select.sv",
}


def _evaluate(expression, names):
    text = expression.replace("$clog2", "clog2")
    return int(eval(text, {"__builtins__": {}, "clog2": lambda n: math.ceil(math.log2(n))}, names))


def package_values():
    names = {}
    pattern = re.compile(r"localparam\s+int\s+(\w+)\s*=\s*([^;]+);")
    for name, expression in pattern.findall(PACKAGE.read_text()):
        names[name] = _evaluate(expression, names)
    return names


def module_ports(module):
    """Ports in declaration order as (name, direction, width)."""
    names = package_values()
    text = SOURCES[module].read_text()
    header = text[text.index("(", text.index("module")):text.index(");")]
    header = re.sub(r"//[^\n]*", "", header)
    pattern = re.compile(r"(input|output|inout)\s+logic\s*(\[([^:\]]+):([^\]]+)\])?\s*(\w+)")
    ports = []
    for direction, _, high, low, name in pattern.findall(header):
        width = 1
        if high:
            width = _evaluate(high, names) - _evaluate(low, names) + 1
        ports.append((name, direction, width))
    return ports


def bits(ports, msb_first=False):
    """Expands each bus into its bits, as (bit name, direction)."""
    result = []
    for name, direction, width in ports:
        if width == 1:
            result.append((name, direction))
            continue
        indices = range(width - 1, -1, -1) if msb_first else range(width)
        result.extend((f"{name}[{index}]", direction) for index in indices)
    return result
