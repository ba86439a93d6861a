#!/usr/bin/env python3
"""Fan-in cones of the framing revision's changed registers.

Usage: cones.py NETLIST OUTPUT REGISTER...

Reads the synthesized netlist of the patched RTL and writes, for each named
register, the combinational cells that drive its D pin back to the nearest
register outputs and ports. The ECO script (eco/framing/edit.tcl) copies these
cells into the stepping's database and joins the cone's inputs to the nets of
the same registers and ports there.

The output is Tcl lists, one record a line:
  register NAME MASTER CLOCK_KIND CLOCK SIBLINGS...
      CLOCK_KIND is "port" (CLOCK names the port) or "gate" (CLOCK names the
      clock gate's output net); SIBLINGS are the other registers on the same
      clock net of the netlist
  data REGISTER NET          (the net at the register's D pin)
  reads REGISTER NET...      (every cone input that the register's cone reads)
  cell NAME MASTER {PIN NET}...
  input NET flop INSTANCE PIN
  input NET port PORT
  input NET tie MASTER       (a constant from a tie cell)
A cone that reads an output port's net (a register's own output) reads the
port's net in the database too. Every net name is the netlist's. The script stops with an error on a
register that is missing, a cone input that no cell or port drives, or a
line of the netlist that it cannot read.
"""

import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DLL|DHL|ASYNC|fakeram)")


def read_netlist(path):
    """Return ports, cells {name: (master, {pin: net})} and drivers {net: (cell, pin)}."""
    text = open(path).read()
    module = re.search(r"\bmodule\s+ime\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not module:
        sys.exit("cones.py: no module ime in " + path)
    body = module.group(2)
    ports = {}
    cells = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith("wire") or statement.startswith("/*"):
            continue
        declaration = re.match(r"^(input|output)\s+(\[(\d+):(\d+)\]\s+)?(\S+)$", statement)
        if declaration:
            kind, _, high, low, name = declaration.groups()
            if high is None:
                ports[name] = kind
            else:
                for bit in range(int(low), int(high) + 1):
                    ports["%s[%d]" % (name, bit)] = kind
            continue
        instance = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not instance:
            sys.exit("cones.py: unread statement: " + statement[:120])
        master, name, pins = instance.groups()
        name = name.lstrip("\\")
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", pins):
            net = net.lstrip("\\").strip()
            if net:
                connections[pin] = net
        cells[name] = (master, connections)
    drivers = {}
    for name, (master, connections) in cells.items():
        for pin, net in connections.items():
            if pin in OUTPUT_PINS or (master.startswith("fakeram") and pin.startswith("rd_out")):
                drivers[net] = (name, pin)
    return ports, cells, drivers


def tcl(word):
    return "{" + word + "}"


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    netlist, output, registers = sys.argv[1], sys.argv[2], sys.argv[3:]
    ports, cells, drivers = read_netlist(netlist)
    loads = {}
    for name, (master, connections) in cells.items():
        for pin, net in connections.items():
            loads.setdefault(net, []).append((name, pin))

    lines = []
    copied = set()
    inputs = set()
    for register in registers:
        if register not in cells:
            sys.exit("cones.py: no register " + register)
        master, connections = cells[register]
        clock = connections["CLK"]
        if clock in ports:
            kind = "port"
        else:
            gate = drivers.get(clock)
            if gate is None or not cells[gate[0]][0].startswith("ICG"):
                sys.exit("cones.py: the clock of %s is neither a port nor a clock gate" % register)
            kind = "gate"
        siblings = sorted(name for name, pin in loads.get(clock, [])
                          if pin == "CLK" and name != register and SEQUENTIAL.match(cells[name][0]))
        lines.append(" ".join(["register", tcl(register), master, kind, tcl(clock)] + [tcl(s) for s in siblings]))
        lines.append(" ".join(["data", tcl(register), tcl(connections["D"])]))

        # Walk back from D to register outputs and ports
        pending = [connections["D"]]
        walked = set()
        reads = []
        while pending:
            net = pending.pop()
            if net in walked:
                continue
            walked.add(net)
            if net in ports or (net in drivers and (SEQUENTIAL.match(cells[drivers[net][0]][0])
                                                    or cells[drivers[net][0]][0].startswith("TIE"))):
                reads.append(net)
            if net in ports:
                if net not in inputs:
                    inputs.add(net)
                    lines.append(" ".join(["input", tcl(net), "port", tcl(net)]))
                continue
            if net not in drivers:
                sys.exit("cones.py: net %s in the cone of %s has no driver" % (net, register))
            cell, pin = drivers[net]
            cell_master, cell_connections = cells[cell]
            if SEQUENTIAL.match(cell_master) or cell_master.startswith("TIE"):
                if net not in inputs:
                    inputs.add(net)
                    if cell_master.startswith("TIE"):
                        lines.append(" ".join(["input", tcl(net), "tie", cell_master]))
                    else:
                        lines.append(" ".join(["input", tcl(net), "flop", tcl(cell), pin]))
                continue
            if cell not in copied:
                copied.add(cell)
                pins = " ".join("{%s %s}" % (p, tcl(n)) for p, n in sorted(cell_connections.items()))
                lines.append(" ".join(["cell", tcl(cell), cell_master, pins]))
            for p, n in cell_connections.items():
                if p not in OUTPUT_PINS:
                    pending.append(n)

        lines.append(" ".join(["reads", tcl(register)] + [tcl(n) for n in sorted(reads)]))

    with open(output, "w") as file:
        file.write("# Fan-in cones of %s, written by eco/framing/cones.py from %s\n"
                   % (" ".join(registers), netlist))
        file.write("\n".join(lines) + "\n")
    print("cones.py: %d registers, %d cells, %d cone inputs" % (len(registers), len(copied), len(inputs)))


if __name__ == "__main__":
    main()
