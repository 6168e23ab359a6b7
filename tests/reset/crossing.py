# a flop with an asynchronous reset may be read only in its own clock domain,
# since no timing check covers the path from its clear pin into another.
# flops, clock gates and blackbox inputs belong to the clock port that their
# clock pin traces back to.
import json
import sys

ASYNC = {"$adff", "$adffe", "$aldff", "$aldffe", "$dffsr", "$dffsre"}
SEQUENTIAL = ASYNC | {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$dlatch", "$adlatch", "$ff"}
CLOCK_PINS = {"CLK", "clk", "A_CLK", "B_CLK", "axi_clk"}


def main(path, top, clocks):
    netlist = json.load(open(path))
    module = netlist["modules"][top]
    port_bits = {}
    for name, port in module["ports"].items():
        for bit in port["bits"]:
            port_bits[bit] = name

    names = {}
    for name, net in module["netnames"].items():
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, str):
                continue
            label = name if len(net["bits"]) == 1 else f"{name}[{index}]"
            if bit not in names or (names[bit].startswith("$") and not name.startswith("$")):
                names[bit] = label

    drivers = {}
    readers = {}
    cells = module["cells"]
    for cell_name, cell in cells.items():
        directions = cell.get("port_directions")
        if directions is None:
            sys.exit(f"reset crossing: FAIL, cell {cell_name} of type {cell['type']} has no port directions")
        for pin, bits in cell["connections"].items():
            for bit in bits:
                if isinstance(bit, str):
                    continue
                if directions[pin] == "output":
                    drivers[bit] = (cell_name, pin)
                else:
                    readers.setdefault(bit, []).append((cell_name, pin))

    def is_sequential(cell):
        return cell["type"] in SEQUENTIAL or not cell["type"].startswith("$")

    domain_cache = {}

    def clock_domains(bit, seen=None):
        if bit in domain_cache:
            return domain_cache[bit]
        seen = seen or set()
        if bit in seen:
            return set()
        seen.add(bit)
        if bit in port_bits:
            result = {port_bits[bit]} & set(clocks)
        elif bit not in drivers:
            result = set()
        else:
            cell_name, _ = drivers[bit]
            cell = cells[cell_name]
            result = set()
            for pin, bits in cell["connections"].items():
                if cell["port_directions"][pin] != "input":
                    continue
                if is_sequential(cell) and pin not in CLOCK_PINS:
                    continue
                for source in bits:
                    if not isinstance(source, str):
                        result |= clock_domains(source, seen)
        domain_cache[bit] = result
        return result

    def cell_domains(cell):
        result = set()
        for pin, bits in cell["connections"].items():
            if pin in CLOCK_PINS and cell["port_directions"][pin] == "input":
                for bit in bits:
                    if not isinstance(bit, str):
                        result |= clock_domains(bit)
        return result

    async_flops = [name for name, cell in cells.items() if cell["type"] in ASYNC]
    if not async_flops:
        sys.exit("reset crossing: FAIL, no flop with an asynchronous reset found, so the netlist was not read as expected")

    failures = []
    checked = 0
    for flop_name in sorted(async_flops):
        flop = cells[flop_name]
        own = cell_domains(flop)
        if len(own) != 1:
            failures.append(f"{names.get(flop['connections']['Q'][0], flop_name)}: clock traces to {sorted(own) or 'no clock port'}")
            continue
        for q_index, q_bit in enumerate(flop["connections"]["Q"]):
            checked += 1
            seen = {q_bit}
            frontier = [q_bit]
            foreign = set()
            while frontier:
                bit = frontier.pop()
                for cell_name, pin in readers.get(bit, []):
                    cell = cells[cell_name]
                    if is_sequential(cell):
                        if pin in CLOCK_PINS:
                            continue
                        for domain in cell_domains(cell) - own:
                            reader = cell_name
                            if cell["type"] in SEQUENTIAL and cell["connections"].get("Q"):
                                reader = names.get(cell["connections"]["Q"][0], cell_name).split("[")[0]
                            foreign.add((domain, reader, pin))
                        continue
                    for out_pin, bits in cell["connections"].items():
                        if cell["port_directions"][out_pin] != "output":
                            continue
                        for out_bit in bits:
                            if not isinstance(out_bit, str) and out_bit not in seen:
                                seen.add(out_bit)
                                frontier.append(out_bit)
            for domain, reader, pin in sorted(foreign):
                failures.append(f"{names.get(q_bit, flop_name)} ({next(iter(own))}, asynchronous reset) is read on {domain} at {reader} pin {pin}")

    print(f"reset crossing: {len(async_flops)} flops with an asynchronous reset, {checked} bits traced")
    for line in failures:
        print(f"  {line}")
    if failures:
        print(f"reset crossing: FAIL, {len(failures)} paths from an asynchronously reset flop into another domain")
        return 1
    print("reset crossing: PASS, every asynchronously reset flop is read only in its own domain")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1], sys.argv[2], sys.argv[3].split(",")))
