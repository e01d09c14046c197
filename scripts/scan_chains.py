import argparse
import re
import sys

SCAN_FLOPS = ("sg13g2_sdfrbp_", "sg13g2_sdfrbpq_")
BUFFERS = ("sg13g2_buf_", "sg13g2_dlygate")
INVERTERS = ("sg13g2_inv_",)
CELL_OUTPUTS = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO", "A_DOUT"}

NAME = r"(?:\\\S+\s|[\w$]+(?:\[\d+\])?)"
INSTANCE = re.compile(rf"^\s*(\w+)\s+({NAME})\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|[^()]*?)\s*\)", re.S)
PORT = re.compile(r"^\s*(input|output)\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*$")


def clean(name):
    return name.strip().lstrip("\\").strip()


class Module:
    def __init__(self, text):
        self.name = re.search(r"^module\s+(\w+)", text, re.M).group(1)
        self.outputs = set()
        self.cells = {}
        self.drivers = {}
        for statement in text.split(";"):
            port = PORT.match(statement)
            if port:
                direction, msb, lsb, name = port.groups()
                bits = [name] if msb is None else [f"{name}[{i}]" for i in range(int(lsb), int(msb) + 1)]
                if direction == "output":
                    self.outputs.update(bits)
                continue
            cell = INSTANCE.match(statement)
            if not cell or cell.group(1) in ("module", "wire", "assign"):
                continue
            master, name, body = cell.group(1), clean(cell.group(2)), cell.group(3)
            pins = {}
            for pin, value in PIN.findall(body):
                if value.startswith("{"):
                    parts = [clean(part) for part in value[1:-1].split(",")]
                    for index, part in enumerate(reversed(parts)):
                        pins[f"{pin}[{index}]"] = part
                else:
                    pins[pin] = clean(value)
            self.cells[name] = (master, pins)

    def link(self, modules):
        for name, (master, pins) in self.cells.items():
            outputs = modules[master].outputs if master in modules else CELL_OUTPUTS
            for pin, net in pins.items():
                if pin in outputs:
                    self.drivers[net] = (name, pin)


def trace(module, modules, index):
    """Flip-flops and inversions from scan_in[index] to scan_out[index], walked backwards."""
    net = f"scan_out[{index}]"
    flops = []
    inversions = 0
    while net != f"scan_in[{index}]":
        if net not in module.drivers:
            raise ValueError(f"{module.name} chain {index}: net {net} has no driver on the chain")
        name, pin = module.drivers[net]
        master, pins = module.cells[name]
        if master.startswith(SCAN_FLOPS) and pin == "Q":
            flops.append(name)
            net = pins["SCD"]
        elif master.startswith(BUFFERS + INVERTERS):
            inversions += master.startswith(INVERTERS)
            net = pins["A"]
        elif master in modules and pin.startswith("scan_out["):
            inner = int(pin[9:-1])
            inner_flops, inner_inversions = trace(modules[master], modules, inner)
            flops.extend(f"{name}/{flop}" for flop in inner_flops)
            inversions += inner_inversions
            net = pins[f"scan_in[{inner}]"]
        else:
            raise ValueError(f"{module.name} chain {index}: {name} ({master}) pin {pin} drives net {net}")
    return list(reversed(flops)), inversions


def scan_flops(module, modules, prefix=""):
    """Every scan flip-flop below a module, with its instance path."""
    found = []
    for name, (master, _) in module.cells.items():
        if master.startswith(SCAN_FLOPS):
            found.append(prefix + name)
        elif master in modules:
            found.extend(scan_flops(modules[master], modules, f"{prefix}{name}/"))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top")
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--chains", type=int, default=12)
    parser.add_argument("--break-chain", type=int)
    parser.add_argument("--out")
    options = parser.parse_args()

    texts = {}
    modules = {}
    for path in options.netlists:
        with open(path) as file:
            texts[path] = file.read()
        for part in re.findall(r"^module .*?^endmodule", texts[path], re.M | re.S):
            module = Module(part)
            modules[module.name] = module
    for module in modules.values():
        module.link(modules)
    top = modules[options.top]

    chains = [trace(top, modules, index) for index in range(options.chains)]
    for index, (flops, inversions) in enumerate(chains):
        if inversions % 2:
            raise ValueError(f"chain {index} inverts its data")
        print(f"+length{index}={len(flops)}")

    # Spare flip-flops are placed after the chains are stitched and stay off them. Any other scan
    # flip-flop off every chain is a fault.
    on_chains = {flop for flops, _ in chains for flop in flops}
    spares = []
    for flop in scan_flops(top, modules):
        if flop in on_chains:
            continue
        if not re.fullmatch(r"spare_[a-z]+_\d+_flop", flop.rsplit("/", 1)[-1]):
            raise ValueError(f"scan flip-flop {flop} is on no chain")
        spares.append(flop)
    print(f"{len(spares)} spare flip-flops on no chain: placed after the chains were stitched, "
          "scan enable tied low, output open", file=sys.stderr)

    # Ties the scan input of the middle flip-flop of one chain low, in a copy of the netlist that holds it.
    if options.break_chain is not None:
        flops = chains[options.break_chain][0]
        victim = flops[len(flops) // 2]
        if "/" in victim:
            raise ValueError(f"chain {options.break_chain} is broken only at the top level")
        path = next(path for path in texts if re.search(rf"^module {options.top}\b", texts[path], re.M))
        pattern = re.compile(rf"(\s\\?{re.escape(victim)}\s*\((?:[^;]*?))\.SCD\([^)]*\)", re.S)
        faulted, count = pattern.subn(r"\1.SCD(1'b0)", texts[path], count=1)
        if count != 1:
            raise ValueError(f"no SCD pin found on {victim}")
        with open(options.out, "w") as file:
            file.write(faulted)
        print(f"chain {options.break_chain} broken at {victim}, flip-flop {len(flops) // 2 + 1} of {len(flops)}",
              file=sys.stderr)


if __name__ == "__main__":
    main()
