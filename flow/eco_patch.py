import argparse
import glob
import gzip
import hashlib
import json
import math
import os
import re
import sys

import numpy

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
import netlist  # noqa: E402
import scan_chains  # noqa: E402

KIT_SUFFIX = re.compile(r"_ASAP7_75t_(SL|L|R)$")
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
WORDS = 64
FLAVOUR = "_ASAP7_75t_R"
LOADS_PER_COPY = 8
PLACE_LOADS = 40


def kit_cell(cell):
    return KIT_SUFFIX.sub("", cell)


def register_name(instance):
    return REGISTER_SUFFIX.sub("", instance)


# LIBERTY
# The flavours share their functions, so the RVT views stand for all three.
def read_liberty(lib_dir):
    paths = [path for path in sorted(glob.glob(f"{lib_dir}/asap7sc7p5t_*_RVT_SS_nldm_*.lib*")) if "FAKE" not in path]
    paths += sorted(glob.glob(f"{lib_dir}/fakeregfile_*.lib"))
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [match for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text)]
        for number, match in enumerate(starts):
            end = starts[number + 1].start() if number + 1 < len(starts) else len(text)
            body = text[match.end():end]
            pins = {}
            for pin in re.finditer(r"\n\s*(?:pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                head = body[pin.end():pin.end() + 400]
                direction = re.search(r"direction\s*:\s*(\w+)", head)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", head)
                pins[pin.group(1)] = (direction.group(1) if direction else None,
                                      function.group(1) if function else None)
            sequential = bool(re.search(r"\b(ff|latch|statetable)\s*\(|clock_gating_integrated_cell", body))
            cells[kit_cell(match.group(1))] = {"pins": pins, "sequential": sequential}
    return cells


# Liberty's !, * and + become ~, & and |, which bind in the same order.
def function_code(function):
    text = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    return compile(re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", text).strip(), function, "eval")


# NETLIST
class Design:
    def __init__(self, module, cells):
        self.module = module
        self.cells = cells
        self.instances = {}
        for cell, name, pins in module.instances:
            if netlist.PHYSICAL.match(cell) or not pins:
                continue
            flat = {}
            for pin, bits in pins.items():
                if len(bits) == 1:
                    flat[pin] = bits[0]
                elif len(bits) > 1:
                    for index, bit in enumerate(reversed(bits)):
                        flat[f"{pin}[{index}]"] = bit
            self.instances[name] = [cell, flat]
        self.aliases = {left: right for lefts, rights in module.assigns for left, right in zip(lefts, rights)}
        self.index()

    def index(self):
        self.drivers = {}
        self.loads = {}
        for name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                if self.direction(cell, pin) == "output":
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def direction(self, cell, pin):
        pins = self.cells[kit_cell(cell)]["pins"]
        return pins.get(re.sub(r"\[\d+\]$", "", pin), (None, None))[0]

    def registers(self):
        return {register_name(name): name for name, (cell, _) in self.instances.items()
                if self.cells[kit_cell(cell)]["sequential"] and "QN" in self.cells[kit_cell(cell)]["pins"]}


def flatten(modules, top):
    module = modules[top]
    flat = netlist.Module(top)
    flat.ports, flat.directions, flat.ranges = module.ports, module.directions, dict(module.ranges)
    flat.assigns = list(module.assigns)
    for cell, name, pins in module.instances:
        if cell not in modules:
            flat.instances.append((cell, name, pins))
            continue
        child = modules[cell]
        mapping = {}
        for port in child.ports:
            mapping.update(netlist.pin_bits(child, pins, port))
        inner = flatten(modules, cell)

        def rename(net):
            return net if net.startswith("1'b") else mapping.get(net, f"{name}/{net}")
        for inner_cell, inner_name, inner_pins in inner.instances:
            flat.instances.append((inner_cell, f"{name}/{inner_name}",
                                   {pin: [rename(bit) for bit in bits] for pin, bits in inner_pins.items()}))
        for lefts, rights in inner.assigns:
            flat.assigns.append(([rename(bit) for bit in lefts], [rename(bit) for bit in rights]))
    return flat


# RANDOM SIMULATION
# Registers, register file outputs and inputs get random values seeded by their names, so that two
# netlists of the same design see the same values. scan_en is held at 0.
def random_word(key):
    seed = int.from_bytes(hashlib.blake2b(key.encode(), digest_size=8).digest(), "little")
    return numpy.random.default_rng(seed).integers(0, 2**64, size=WORDS, dtype=numpy.uint64, endpoint=False)


ZERO = numpy.zeros(WORDS, dtype=numpy.uint64)
ONES = ~ZERO


def register_value(name):
    return random_word("register:" + name)


def simulate(design):
    values = {"1'b0": ZERO, "1'b1": ONES}
    for bit in design.module.port_bits("input"):
        values[bit] = ZERO if bit == "scan_en" else random_word("input:" + bit)
    logic = {}
    for name, (cell, pins) in design.instances.items():
        info = design.cells[kit_cell(cell)]
        if not (info["sequential"] or kit_cell(cell).startswith("fakeregfile")):
            logic[name] = (cell, pins)
            continue
        for pin, net in pins.items():
            if design.direction(cell, pin) != "output":
                continue
            if kit_cell(cell).startswith("fakeregfile"):
                values[net] = random_word(f"macro:{name}:{pin}")
            elif pin == "QN":
                values[net] = ~register_value(register_name(name))
            else:
                values[net] = random_word(f"clock:{name}:{pin}")
    codes = {}
    for name in order(design, logic, set(values)):
        cell, pins = logic[name]
        info = design.cells[kit_cell(cell)]
        inputs = {pin: values[net] for pin, net in pins.items() if design.direction(cell, pin) == "input"}
        for pin, net in pins.items():
            if design.direction(cell, pin) != "output":
                continue
            key = (kit_cell(cell), pin)
            if key not in codes:
                codes[key] = function_code(info["pins"][pin][1])
            result = eval(codes[key], {"v": inputs})
            values[net] = (ONES if result else ZERO) if isinstance(result, int) else result
    for left, right in design.aliases.items():
        if right in values:
            values[left] = values[right]
    return values


def order(design, logic, known):
    waiting, missing, ready, sequence = {}, {}, [], []
    for name, (cell, pins) in logic.items():
        needed = {net for pin, net in pins.items() if design.direction(cell, pin) == "input" and net not in known}
        missing[name] = len(needed)
        for net in needed:
            waiting.setdefault(net, []).append(name)
        if not needed:
            ready.append(name)
    while ready:
        name = ready.pop()
        sequence.append(name)
        cell, pins = logic[name]
        for pin, net in pins.items():
            if design.direction(cell, pin) == "output":
                for other in waiting.pop(net, []):
                    missing[other] -= 1
                    if missing[other] == 0:
                        ready.append(other)
    if len(sequence) != len(logic):
        raise SystemExit(f"eco_patch: {len(logic) - len(sequence)} cells are in a loop or undriven")
    return sequence


class Signatures:
    def __init__(self, design, values):
        self.design = design
        self.values = values
        self.nets = {}
        for net, value in values.items():
            self.nets.setdefault(value.tobytes(), []).append(net)

    def find(self, value):
        return {True: self.nets.get(value.tobytes(), []), False: self.nets.get((~value).tobytes(), [])}

    def net(self, value, what):
        found = self.find(value)
        if not found[True] and not found[False]:
            raise SystemExit(f"eco_patch: no net of the routed netlist carries {what}")
        return found

    # Roots are the nets of a value, in either polarity, that no buffer or inverter takes from
    # another such net. A patch must gate every root, and only the roots.
    def roots(self, value, what):
        found = self.net(value, what)
        members = {net: polarity for polarity, nets in found.items() for net in nets}
        roots = []
        for net, polarity in members.items():
            driver = self.design.drivers.get(net)
            if driver is None:
                continue
            cell, pins = self.design.instances[driver[0]]
            inputs = [other for pin, other in pins.items() if self.design.direction(cell, pin) == "input"]
            if re.match(r"(BUF|INV|HB)", kit_cell(cell)) and inputs and inputs[0] in members:
                continue
            roots.append((net, polarity))
        return sorted(roots)


def equal_to(bits, code):
    out = ONES.copy()
    for index, bit in enumerate(bits):
        out &= bit if (code >> index) & 1 else ~bit
    return out


# PATCH
class Patch:
    def __init__(self, design, places, ports):
        self.design = design
        self.places = places
        self.ports = ports
        self.instances = []
        self.nets = []
        self.reconnects = []
        self.inverted = {}

    def net(self, name):
        self.nets.append(name)
        return name

    def cell(self, master, name, pins, output="Y"):
        pins = dict(pins)
        if output not in pins:
            pins[output] = self.net(name + "_net")
        self.instances.append({"name": name, "master": master + FLAVOUR if "_ASAP7_" not in master else master,
                               "pins": pins})
        return pins[output]

    def reconnect(self, instance, pin, net):
        old = self.design.instances[instance][1][pin]
        self.reconnects.append({"instance": instance, "pin": pin, "from": old, "to": net})

    def polar(self, found, polarity, name):
        if found.get(polarity):
            return found[polarity][0]
        source = found[not polarity][0]
        if source not in self.inverted:
            self.inverted[source] = self.cell("INVx1", name, {"A": source})
        return self.inverted[source]

    def cut(self, net, suffix):
        instance, pin = self.design.drivers[net]
        raw = self.net(f"{net}_{suffix}")
        self.reconnect(instance, pin, raw)
        return raw

    def scan_loads(self, net):
        found = []
        for instance, pin in self.design.loads.get(net, []):
            cell = kit_cell(self.design.instances[instance][0])
            if pin == "SI":
                found.append((instance, True))
            elif re.match(r"(BUF|HB)", cell):
                found += self.scan_loads(self.design.instances[instance][1]["Y"])
            elif cell.startswith("INV"):
                found += [(load, not polarity) for load, polarity in
                          self.scan_loads(self.design.instances[instance][1]["Y"])]
        return found

    def place_of(self, net):
        if len(self.design.loads.get(net, [])) > PLACE_LOADS:
            return None
        spots = [self.places[instance] for instance, _ in self.design.loads.get(net, []) if instance in self.places]
        driver = self.design.drivers.get(net)
        if driver and driver[0] in self.places:
            spots.append(self.places[driver[0]])
        if net in self.ports:
            spots.append(self.ports[net])
        if not spots:
            return None
        return (sum(x for x, _ in spots) / len(spots), sum(y for _, y in spots) / len(spots))

    # A late term reaches many roots through copies of its last gate, each with a group of nearby
    # loads, rather than through buffers.
    def copies(self, master, pins, loads, name):
        if not loads:
            return
        groups = math.ceil(len(loads) / LOADS_PER_COPY)
        ordered = sorted(loads, key=lambda load: self.place_of(load[0]["pins"]["Y"]) or (0, 0))
        size = math.ceil(len(ordered) / groups)
        for group in range(groups):
            net = self.cell(master, f"{name}_{group}" if groups > 1 else name, pins)
            for instance, pin in ordered[group * size:(group + 1) * size]:
                instance["pins"][pin] = net

    # A root takes a term in through an OR, and a complemented root through an AND with the term's
    # complement. The driver moves to a new net, so the root keeps its name, its loads and its wires.
    def gate_root(self, net, polarity, name):
        if self.scan_loads(net):
            raise SystemExit(f"eco_patch: {net} feeds a scan input")
        raw = self.cut(net, "raw")
        self.cell("OR2x2" if polarity else "AND2x2", name, {"A": raw, "Y": net})
        return self.instances[-1], "B"


# MAJ is self-dual, so its complement is the MAJ of the complemented inputs. The form that needs
# the fewest inverters is taken, counting one at the output when that is not the wanted polarity.
def maj(patch, inputs, name, want=None):
    costs = {}
    for form in (True, False):
        costs[form] = sum(0 if found[form] else 1 for found in inputs) + (want is not None and form != want)
    form = costs[False] >= costs[True]
    pins = {pin: patch.polar(found, form, f"{name}_in{pin}") for pin, found in zip("ABC", inputs)}
    net = patch.cell("MAJx2", name if form else name + "_n", pins)
    return {form: [net], not form: []}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--routed", required=True, help="routed netlist of the base stepping")
    parser.add_argument("--boundary", required=True, help="base netlist synthesized with acu_alu kept")
    parser.add_argument("--def", dest="def_file", help="routed layout, for grouping loads by place")
    parser.add_argument("--revised", help="netlist synthesized from the revised RTL, to compare against")
    parser.add_argument("--lib-dir", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    cells = read_liberty(arguments.lib_dir)
    routed_module = netlist.read([arguments.routed])["acu_slice"]
    routed = Design(routed_module, cells)
    signatures = Signatures(routed, simulate(routed))
    registers = routed.registers()

    places, ports = {}, {}
    if arguments.def_file:
        with open(arguments.def_file) as handle:
            layout = handle.read()
        pins = layout[layout.index("\nPINS"):layout.index("\nEND PINS")]
        layout = layout[layout.index("\nCOMPONENTS"):layout.index("\nEND COMPONENTS")]
        for match in re.finditer(r"^\s*-\s+(\S+)\s+\S+\s+.*?PLACED\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", layout, re.M):
            places[match.group(1).replace("\\", "")] = (int(match.group(2)), int(match.group(3)))
        for match in re.finditer(r"^\s*-\s+\S+\s+\+\s+NET\s+(\S+)[^;]*?PLACED\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", pins, re.M):
            ports[match.group(1).replace("\\", "")] = (int(match.group(2)), int(match.group(3)))
    patch = Patch(routed, places, ports)
    register = register_value

    # ALU BOUNDARY
    boundary_modules = netlist.read([arguments.boundary])
    boundary = Design(flatten(boundary_modules, "acu_slice"), cells)
    boundary_values = simulate(boundary)
    alu = {}
    for cell, name, pins in boundary_modules["acu_slice"].instances:
        if cell in boundary_modules and cell.startswith("acu_alu"):
            child = boundary_modules[cell]
            ports = {}
            for port in ("old_value", "operand", "result"):
                bits = netlist.pin_bits(child, pins, port)
                ports[port] = [boundary_values[bits[f"{port}[{index}]"]] for index in range(32)]
            alu[name] = ports

    # The carry into bit 31 is the adder's own net where it keeps one, else MAJ(a30, b30, ~s30)
    # from bit 30 of the sum.
    def carry_into_msb(stage, ports):
        a, b = ports["old_value"], ports["operand"]
        carry = ZERO.copy()
        for index in range(30):
            carry = (a[index] & b[index]) | (a[index] & carry) | (b[index] & carry)
        found = signatures.find((a[30] & b[30]) | (a[30] & carry) | (b[30] & carry))
        if found[True] or found[False]:
            return found
        sum30 = signatures.net(~(a[30] ^ b[30] ^ carry), f"{stage} sum bit 30")
        a30 = signatures.net(a[30], f"{stage} old_value[30]")
        b30 = signatures.net(b[30], f"{stage} operand[30]")
        return maj(patch, [a30, b30, sum30], f"eco_{stage}_carry31", want=True)

    # S1 DECODE
    opcode_d = [routed.instances[registers[f"u_match.s1_opcode[{index}]"]][1]["D"] for index in range(4)]
    opcode = [signatures.values[net] for net in opcode_d]
    opcode_nets = [signatures.net(value, f"head opcode bit {index}") for index, value in enumerate(opcode)]
    is_satadd = patch.cell("AND4x1", "eco_s1_satadd", {
        pin: patch.polar(found, bool((10 >> index) & 1), f"eco_s1_opcode{index}_n")
        for index, (pin, found) in enumerate(zip("ABCD", opcode_nets))})
    not_satadd = patch.cell("OR4x1", "eco_s1_satadd_n", {
        pin: patch.polar(found, not (10 >> index) & 1, f"eco_s1_opcode{index}_p")
        for index, (pin, found) in enumerate(zip("ABCD", opcode_nets))})

    # S1 STATUS
    # Opcode 10 leaves BAD_OPCODE (01). MISALIGNED (10) then follows the address: new bit 0 is
    # old bit 0 without opcode 10, and new bit 1 is misaligned and not bad.
    status = [registers[f"u_match.s1_status[{index}]"] for index in range(2)]
    bad = routed.instances[status[0]][1]["D"]
    misaligned_value = ZERO.copy()
    read_pointer = [register(f"u_ingress.read_ptr[{index}]") for index in range(3)]
    for bit in (64, 65):
        for slot in range(8):
            misaligned_value |= equal_to(read_pointer, slot) & register(f"u_ingress.g_slot[{slot}].data[{bit}]")
    misaligned = signatures.net(misaligned_value, "the misaligned decode")
    status0 = patch.cell("AND2x2", "eco_s1_status0", {"A": bad, "B": not_satadd})
    patch.reconnect(status[0], "D", status0)
    status1 = patch.cell("NOR2x1", "eco_s1_status1", {"A": patch.polar(misaligned, False, "eco_s1_misaligned_n"),
                                                       "B": status0})
    patch.reconnect(status[1], "D", status1)

    # NEW REGISTERS
    # A new flop takes its neighbour's clock and scan enable, but joins the chain that it is given,
    # just before that chain's flop nearest to the neighbour, so that each chain gains one flop and
    # the lengths stay within one of each other. The chain gains one inversion, which the chain
    # trace follows. A flop behind an add flag is no host, since the add flag's scan loads move.
    outputs = {cell: [pin for pin, (direction, _) in cells[kit_cell(cell)]["pins"].items() if direction == "output"]
               for cell, _, _ in routed_module.instances if kit_cell(cell) in cells}
    chains = scan_chains.trace("acu_slice", {"acu_slice": routed_module}, outputs)
    chain_flops = {int(re.search(r"\d+", scan_out).group(0)): chain.order for scan_out, chain in chains.items()}
    taken = {instance for name in ("u_match.s2_flags[0]", "u_fanout.f1_flags[0]")
             for instance, _ in patch.scan_loads(routed.instances[registers[name]][1]["QN"])}
    chain_report = []

    def new_register(name, neighbour, d, chain):
        pins = routed.instances[registers[neighbour]][1]
        suffix = re.search(r"\$_[A-Z0-9_]+_$", registers[neighbour]).group(0)
        qn_net = patch.net(f"eco_{re.sub(r'[^A-Za-z0-9]+', '_', name).strip('_')}_qn")
        spot = places[registers[neighbour]]
        hosts = [flop for flop in chain_flops[chain] if flop in places and flop not in taken]
        host = min(hosts, key=lambda flop: abs(places[flop][0] - spot[0]) + abs(places[flop][1] - spot[1]))
        taken.add(host)
        master = "SDFHx1" + FLAVOUR
        patch.instances.append({"name": name + suffix, "master": master, "near": list(spot),
                                "pins": {"CLK": pins["CLK"], "D": d, "SE": pins["SE"],
                                         "SI": routed.instances[host][1]["SI"], "QN": qn_net}})
        patch.reconnect(host, "SI", qn_net)
        distance = (abs(places[host][0] - spot[0]) + abs(places[host][1] - spot[1])) / 1000
        chain_report.append(f"{name}: chain {chain}, before {host}, {distance:.2f} um from {neighbour}")
        return qn_net

    s1_flag_qn = new_register("u_match.s1_flags[10]", "u_match.s1_flags[9]", is_satadd, 1)
    s1_flag = patch.cell("INVx1", "eco_s1_flag10", {"A": s1_flag_qn})
    s2_flag_qn = new_register("u_match.s2_flags[10]", "u_match.s2_flags[9]", s1_flag, 0)

    # COMBINING ENABLE 9
    # Synchronous set at reset, as for enables 0 to 8: the flop loads cfg_comb_en[9] | ~rst_n_q.
    reset_value = ~register("rst_n_q")
    enable8_d = routed.instances[registers["u_match.comb_en[8]"]][1]["D"]
    cone, frontier = set(), [enable8_d]
    for _ in range(4):
        following = []
        for net in frontier:
            driver = routed.drivers.get(net)
            if driver:
                cell, pins = routed.instances[driver[0]]
                following += [other for pin, other in pins.items() if routed.direction(cell, pin) == "input"]
        cone.update(following)
        frontier = following
    reset_nets = [net for net in sorted(cone) if signatures.values.get(net) is not None
                  and (signatures.values[net] == reset_value).all()]
    if not reset_nets:
        raise SystemExit("eco_patch: no reset term in the cone of comb_en[8]")
    port = patch.cell("BUFx2", "eco_input_cfg_comb_en9", {"A": "cfg_comb_en[9]"})
    enable9_d = patch.cell("OR2x2", "eco_s1_comb_en9_d", {"A": port, "B": reset_nets[0]})
    enable9_qn = new_register("u_match.comb_en[9]", "u_match.comb_en[8]", enable9_d, 2)

    # COMBINE CONDITION
    # allowed = (|(flags[8:0] & comb_en[8:0]) | (flags[10] & comb_en[9])) & ~error.
    flags = [register(f"u_match.s1_flags[{index}]") for index in range(9)]
    enables = [register(f"u_match.comb_en[{index}]") for index in range(9)]
    error = register("u_match.s1_status[0]") | register("u_match.s1_status[1]")
    allowed = ZERO.copy()
    for flag, enable in zip(flags, enables):
        allowed |= flag & enable
    allowed &= ~error
    error_nets = signatures.find(error)
    if not error_nets[True] and not error_nets[False]:
        # Synthesis at 1.111 ns folds the error into the combine gates and leaves no net for it, so
        # it is formed again from the two status flops: s1_status[0] | s1_status[1] = NAND of QN.
        status = [routed.instances[registers[f"u_match.s1_status[{bit}]"]][1]["QN"] for bit in range(2)]
        error_nets = {True: [patch.cell("NAND2x1", "eco_s1_error_from_status", {"A": status[0], "B": status[1]})],
                      False: []}
    loads = {True: [], False: []}
    for number, (net, polarity) in enumerate(signatures.roots(allowed, "the combine condition")):
        loads[polarity].append(patch.gate_root(net, polarity, f"eco_s1_combine_{number}"))
    terms = {"A": s1_flag_qn, "B": enable9_qn, "C": patch.polar(error_nets, True, "eco_s1_error")}
    patch.copies("NOR3x1", terms, loads[True], "eco_s1_combine10")
    patch.copies("OR3x1", terms, loads[False], "eco_s1_combine10_n")

    # F1 DECODE
    macro_select = register("u_fanout.f0_macro")
    record_opcode = []
    for bit in range(58, 62):
        high = random_word(f"macro:u_waiter_ram1.u_macro:rdata_out[{bit}]")
        low = random_word(f"macro:u_waiter_ram0.u_macro:rdata_out[{bit}]")
        record_opcode.append(signatures.net((macro_select & high) | (~macro_select & low), f"record bit {bit}"))
    f1_satadd = patch.cell("AND4x1", "eco_f1_satadd", {
        pin: patch.polar(found, bool((10 >> index) & 1), f"eco_f1_opcode{index}_n")
        for index, (pin, found) in enumerate(zip("ABCD", record_opcode))})
    f1_flag_qn = new_register("u_fanout.f1_satadd", "u_fanout.f1_flags[8]", f1_satadd, 3)

    # ALU STAGES
    # The add flag becomes add | satadd at its register, since that flag feeds only the ALU. The
    # saturation term satadd & carry & ~lane_first is then ored into every result root; roots in
    # the complement take the and of its complement.
    stages = [
        ("s2", "u_combine.u_alu", "u_match.s2_flags[0]", s2_flag_qn, "u_match.s2_lane_first", "operand"),
        ("f2", "u_fanout.u_alu", "u_fanout.f1_flags[0]", f1_flag_qn, "u_fanout.f1_lane_first", "old_value"),
    ]
    report = []
    for stage, alu_name, add_register, flag_qn, lane_first, first_value in stages:
        ports = alu[alu_name]
        add_qn = routed.instances[registers[add_register]][1]["QN"]
        # The add flag's QN also feeds the scan chain. Its scan loads go back onto the raw QN, so that
        # shifting does not pass through the new gate.
        scan = patch.scan_loads(add_qn)
        add_raw = patch.cut(add_qn, "raw")
        patch.cell("AND2x2", f"eco_{stage}_add_or_satadd", {"A": add_raw, "B": flag_qn, "Y": add_qn})
        for instance, polarity in scan:
            if not polarity:
                raise SystemExit(f"eco_patch: a scan input sees {add_register} through an inverter")
            patch.reconnect(instance, "SI", add_raw)

        # saturate = satadd & ~lane_first & MAJ(a31, b31, c31) = generate | (propagate & c31), so that
        # the late carry passes one gate before the roots.
        lane = signatures.net(register(lane_first), lane_first)
        gate = patch.cell("NOR2x1", f"eco_{stage}_saturate_gate",
                          {"A": flag_qn, "B": patch.polar(lane, True, f"eco_{stage}_lane_first")})
        a31 = patch.polar(signatures.net(ports["old_value"][31], f"{stage} old_value[31]"), True, f"eco_{stage}_a31")
        b31 = patch.polar(signatures.net(ports["operand"][31], f"{stage} operand[31]"), True, f"eco_{stage}_b31")
        propagate = patch.cell("OA21x2", f"eco_{stage}_propagate", {"A1": a31, "A2": b31, "B": gate})
        generate = patch.cell("AND3x1", f"eco_{stage}_generate", {"A": a31, "B": b31, "C": gate})
        carry31 = patch.polar(carry_into_msb(stage, ports), True, f"eco_{stage}_carry31")
        terms = {"A1": propagate, "A2": carry31, "B": generate}

        # The boundary netlist gives the ALU result; the routed one keeps it only behind the
        # lane-first choice, lane_first ? first_value : result.
        lane_value = register(lane_first)
        loads = {True: [], False: []}
        for index in range(32):
            chosen = (lane_value & ports[first_value][index]) | (~lane_value & ports["result"][index])
            for net, polarity in signatures.roots(chosen, f"{stage} result bit {index}"):
                loads[polarity].append(patch.gate_root(net, polarity, f"eco_{stage}_saturate_{index}_{net.strip('_')}"))
        patch.copies("AO21x2", terms, loads[True], f"eco_{stage}_saturate")
        patch.copies("AOI21x1", terms, loads[False], f"eco_{stage}_saturate_n")
        report.append(f"{stage}: {len(loads[True])} result roots in true form, {len(loads[False])} in complement")

    # EDIT LIST
    edits = {"design": "acu_slice", "new_nets": patch.nets, "new_instances": patch.instances,
             "reconnect": patch.reconnects, "remove": []}
    # A new cell goes to the middle of the routed cells and new cells on its nets, found over a few
    # rounds; a new register stays beside its neighbour.
    fixed = {instance["name"] for instance in patch.instances if "near" in instance}
    for _ in range(4):
        spots_of = {}
        for instance in patch.instances:
            if "near" in instance:
                for net in instance["pins"].values():
                    spots_of.setdefault(net, []).append(tuple(instance["near"]))
        for instance in patch.instances:
            if instance["name"] in fixed:
                continue
            spots = [patch.place_of(net) for net in instance["pins"].values()]
            spots = [spot for spot in spots if spot]
            spots += [spot for net in instance["pins"].values() for spot in spots_of.get(net, [])
                      if spot != tuple(instance.get("near", ()))]
            if spots:
                instance["near"] = [round(sum(x for x, _ in spots) / len(spots)), round(sum(y for _, y in spots) / len(spots))]
    with open(os.path.join(arguments.out, "edits.json"), "w") as handle:
        json.dump(edits, handle, indent=1)
    with open(os.path.join(arguments.out, "edits.txt"), "w") as handle:
        handle.write(tcl_lines(edits))

    with open(arguments.routed) as handle:
        text = handle.read()
    with open(os.path.join(arguments.out, "patched.v"), "w") as handle:
        handle.write(apply_text(text, edits))

    masters = {}
    for instance in patch.instances:
        masters[kit_cell(instance["master"])] = masters.get(kit_cell(instance["master"]), 0) + 1
    lines = [f"cells added: {len(patch.instances)}", "cells removed: 0", "cells resized: 0",
             f"pins reconnected: {len(patch.reconnects)}", f"nets added: {len(patch.nets)}"]
    lines += report
    lines += chain_report
    lines += [f"  {master}: {count}" for master, count in sorted(masters.items())]
    with open(os.path.join(arguments.out, "patch_report.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))

    if arguments.revised:
        return compare(os.path.join(arguments.out, "patched.v"), arguments.revised, cells)
    return 0


# The same edits as Tcl lists, one to a line, for the layout script: net, move, cell and remove.
def tcl_lines(edits):
    def word(text):
        return text if re.fullmatch(r"[A-Za-z0-9_.]+", text) else "{" + text + "}"
    lines = [f"net {word(net)}" for net in edits["new_nets"]]
    lines += [f"move {word(move['instance'])} {move['pin']} {word(move['from'])} {word(move['to'])}"
              for move in edits["reconnect"]]
    for instance in edits["new_instances"]:
        x, y = instance.get("near", (0, 0))
        pins = " ".join(f"{pin} {word(net)}" for pin, net in instance["pins"].items())
        lines.append(f"cell {word(instance['name'])} {instance['master']} {x} {y} {{{pins}}}")
    lines += [f"remove {word(name)}" for name in edits["remove"]]
    return "\n".join(lines) + "\n"


def escaped(name, vectors=()):
    bit = re.fullmatch(r"(\w+)\[\d+\]", name)
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) or (bit and bit.group(1) in vectors):
        return name
    return f"\\{name} "


def apply_text(text, edits):
    vectors = set(re.findall(r"^\s*(?:input|output|inout|wire)\s*\[\d+:\d+\]\s*(\w+)", text, re.M))
    moves = {}
    for move in edits["reconnect"]:
        moves.setdefault(move["instance"], []).append(move)
    pieces = []
    position = 0
    pattern = re.compile(r"^ (\S+) (\\\S+ |\S+) *\((.*?)\);\n", re.M | re.S)
    for match in pattern.finditer(text):
        name = match.group(2).strip()
        name = name[1:] if name.startswith("\\") else name
        if name not in moves:
            continue
        body = match.group(0)
        for move in moves.pop(name):
            old = re.escape(escaped(move["from"], vectors).strip())
            body, count = re.subn(rf"\.{move['pin']}\({old} ?\)", f".{move['pin']}({escaped(move['to'], vectors)})", body)
            if count != 1:
                raise SystemExit(f"eco_patch: pin {move['pin']} of {name} is not on {move['from']}")
        pieces.append(text[position:match.start()])
        pieces.append(body)
        position = match.end()
    if moves:
        raise SystemExit(f"eco_patch: instances not found: {sorted(moves)[:5]}")
    pieces.append(text[position:])
    text = "".join(pieces)
    # Wires are declared before the first cell, since a name used before its declaration is implicit.
    wires = "".join(f" wire {escaped(net)};\n" for net in edits["new_nets"])
    declarations = list(re.finditer(r"^ wire [^;]*;\n", text, re.M))[-1].end()
    cells = []
    for instance in edits["new_instances"]:
        pins = ",\n    ".join(f".{pin}({escaped(net, vectors)})" for pin, net in instance["pins"].items())
        cells.append(f" {instance['master']} {escaped(instance['name'])} ({pins});\n")
    end = text.rindex("endmodule")
    return text[:declarations] + wires + text[declarations:end] + "".join(cells) + text[end:]


# COMPARISON WITH THE REVISED RTL
# Registers pair by name, so every register input, output and register file input is compared
# as a function of the same random state.
def compare(patched_path, revised_path, cells):
    patched = Design(netlist.read([patched_path])["acu_slice"], cells)
    revised = Design(netlist.read([revised_path])["acu_slice"], cells)
    patched_values, revised_values = simulate(patched), simulate(revised)
    patched_registers, revised_registers = patched.registers(), revised.registers()
    failures = []
    if set(patched_registers) != set(revised_registers):
        failures.append(f"registers differ: {sorted(set(patched_registers) ^ set(revised_registers))[:8]}")
    for name in sorted(set(patched_registers) & set(revised_registers)):
        left = patched_values[patched.instances[patched_registers[name]][1]["D"]]
        right = revised_values[revised.instances[revised_registers[name]][1]["D"]]
        if not (left == right).all():
            failures.append(f"D of {name}")
    for bit in patched.module.port_bits("output"):
        if bit.startswith("scan_out"):
            continue
        if not (patched_values[bit] == revised_values[bit]).all():
            failures.append(f"output {bit}")
    for name, (cell, pins) in patched.instances.items():
        if kit_cell(cell).startswith("fakeregfile"):
            for pin, net in pins.items():
                if patched.direction(cell, pin) == "input" and pin != "rclk" and pin != "wclk":
                    other = revised.instances[name][1][pin]
                    if not (patched_values[net] == revised_values[other]).all():
                        failures.append(f"{name}/{pin}")
    print(f"random comparison with the revised netlist: {len(patched_registers)} registers, "
          f"{WORDS * 64} patterns, {len(failures)} differences")
    for failure in failures[:40]:
        print(f"  differs: {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
