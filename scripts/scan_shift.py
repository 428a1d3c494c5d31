#!/usr/bin/env python3
# Scan shift simulation of a layout
import argparse
import os
import random
import re
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layouts  # noqa: E402
import netlist  # noqa: E402

PERIOD_NS = 10.0
SNAPSHOTS = 16
SHIFT_BUFFERS = re.compile(r"^(BUF|HB)")
SHIFT_INVERTERS = re.compile(r"^INV")


def swap_flops(report, chain, first, second):
    """Exchange two flops of a chain in the order read from a report."""
    members = report[chain]
    members[first], members[second] = members[second], members[first]
    print("  swapped positions %d and %d of chain %d in the order read from the report" % (first, second, chain))


def read_report(layout, of_revision=None):
    """Chains of a layout as its scan stage listed them, from scan_in to scan_out."""
    path = os.path.join(layouts.layout_dir(layout, of_revision), "reports", "scan_chains.rpt")
    chains = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            chain, position, name = line.split(None, 2)
            members = chains.setdefault(int(chain), [])
            if int(position) != len(members):
                raise ValueError("%s: chain %s skips to position %s" % (path, chain, position))
            members.append(name.strip())
    return path, chains


def revise_top_report(top_report, masters, base_reports, reports, faults):
    """The top's report with each partition segment as the partition's report of this revision lists it."""
    revised = {}
    replaced = 0
    for index, entries in top_report.items():
        members = []
        position = 0
        while position < len(entries):
            instance = entries[position].rpartition("/")[0]
            if not instance:
                members.append(entries[position])
                position += 1
                continue
            segment = []
            while position < len(entries) and entries[position].startswith(instance + "/"):
                segment.append(entries[position][len(instance) + 1:])
                position += 1
            master = masters.get(instance)
            chain = next((number for number, names in base_reports.get(master, {}).items() if names == segment), None)
            if chain is None:
                faults.append("chain %d of the top's report: the %d flops of %s match no chain of the base's %s"
                              % (index, len(segment), instance, master))
                members += ["%s/%s" % (instance, name) for name in segment]
                continue
            if reports[master][chain] != segment:
                replaced += 1
                print("  top chain %d: %s chain %d, %d flops in the base, %d in %s"
                      % (index, instance, chain, len(segment), len(reports[master][chain]), layouts.revision))
            members += ["%s/%s" % (instance, name) for name in reports[master][chain]]
        revised[index] = members
    print("  the top's report: %d partition segments taken from the %s reports" % (replaced, layouts.revision))
    return revised


def case_values(level):
    """Inputs held by case analysis in the level's shift constraints."""
    values = {}
    with open(os.path.join(layouts.ROOT, "constraints", "%s.shift.sdc" % level)) as handle:
        for line in handle:
            match = re.match(r"\s*set_case_analysis\s+([01])\s+\[get_ports\s+\{?([^}\]]+)\}?\]", line)
            if match:
                for port in match.group(2).split():
                    values[port] = int(match.group(1))
    return values


class Tracer:
    """Scan paths of the top: from a net through buffers and inverters to the next scan input."""

    def __init__(self, top, partition_ports):
        self.top = top
        self.loads = {}
        self.drivers = {}
        self.partition_ports = partition_ports
        for name, (master, pins) in top.instances.items():
            for pin, bits in pins.items():
                for index, bit in enumerate(bits):
                    self.loads.setdefault(bit, []).append((name, master, pin, index))
        for left, right in top.assigns:
            self.loads.setdefault(right, []).append((None, "assign", left, 0))

    def port_bit(self, master, pin, index):
        """Port bit of a partition's bus from its place in a concatenation."""
        width = self.partition_ports[master][pin][1]
        return netlist.port_bits(pin, width)[index] if width else pin

    def next_stop(self, net):
        """Follow a net to its one scan load, counting inversions on the way."""
        found = []
        queue = [(net, 0)]
        while queue:
            net, inversions = queue.pop()
            if re.fullmatch(r"scan_out\[\d+\]", net) and net in self.top_outputs():
                found.append(("port", net, inversions))
            for name, master, pin, index in self.loads.get(net, []):
                if master == "assign":
                    queue.append((pin, inversions))
                elif master in self.partition_ports:
                    bit = self.port_bit(master, pin, index)
                    if bit.startswith("scan_in"):
                        found.append(("partition", (name, master, bit), inversions))
                elif pin == "A" and (SHIFT_BUFFERS.match(master) or SHIFT_INVERTERS.match(master)):
                    output = self.top.instances[name][1].get("Y")
                    if output:
                        queue.append((output[0], inversions + (1 if SHIFT_INVERTERS.match(master) else 0)))
                elif pin == "SI" and master.startswith("SDF"):
                    found.append(("flop", name, inversions))
        return found

    def top_outputs(self):
        names = set()
        for port, (direction, width) in self.top.ports.items():
            if direction == "output":
                names.update(netlist.port_bits(port, width))
        return names

    def output_net(self, instance, bit):
        master, pins = self.top.instances[instance]
        port, index = re.match(r"(\w+)\[(\d+)\]", bit).groups()
        bits = netlist.port_bits(port, self.partition_ports[master][port][1])
        return pins[port][bits.index("%s[%s]" % (port, index))]


def top_chains(top, partition_ports, reports):
    """Chains of the top, each a list of flops with their inversions from scan_in."""
    tracer = Tracer(top, partition_ports)
    chains = []
    faults = []
    inputs = netlist.port_bits("scan_in", top.ports["scan_in"][1])
    on_chain = set()
    for port in sorted(inputs, key=lambda bit: int(re.search(r"\d+", bit).group())):
        flops = []
        parity = 0
        net = port
        end = None
        route = []
        while end is None and len(flops) < 200000:
            stops = tracer.next_stop(net)
            if len(stops) != 1:
                faults.append("%s forks or ends after %d flops: %s" % (port, len(flops), stops[:4]))
                break
            kind, what, inversions = stops[0]
            parity ^= inversions & 1
            if kind == "port":
                end = what
            elif kind == "flop":
                parity ^= 1
                flops.append(((None, what), parity))
                on_chain.add(what)
                route.append("top flop %s" % what)
                net = top.instances[what][1]["QN"][0]
            else:
                instance, master, bit = what
                chain = int(re.search(r"\[(\d+)\]", bit).group(1))
                members = reports[master][chain]
                for name in members:
                    parity ^= 1
                    flops.append(((instance, name), parity))
                route.append("%s chain %d (%d)" % (instance, chain, len(members)))
                net = tracer.output_net(instance, "scan_out[%d]" % chain)
        chains.append({"input": port, "output": end, "flops": flops, "parity": parity, "route": route})
    top_flops = [name for name, (master, pins) in top.instances.items() if master.startswith("SDF")]
    missing = [name for name in top_flops if name not in on_chain]
    return chains, faults, missing


def follow_report(traced, report, faults):
    """Chains in the order of the top's own report, each flop with the inversions that the trace found."""
    chains = []
    for index in sorted(report):
        flops = []
        for entry in report[index]:
            instance, _, name = entry.rpartition("/")
            flops.append((instance or None, name))
        port = "scan_in[%d]" % index
        found = next((chain for chain in traced if chain["input"] == port), None)
        parities = {}
        if found is None:
            faults.append("chain %d of the top's report has no traced path from %s" % (index, port))
        else:
            parities = dict(found["flops"])
            traced_order = [flop for flop, parity in found["flops"]]
            if traced_order != flops:
                first = next((position for position, (a, b) in enumerate(zip(traced_order, flops)) if a != b),
                             min(len(traced_order), len(flops)))
                faults.append("chain %d: the netlist and the top's report differ from position %d" % (index, first))
            if found["output"] != "scan_out[%d]" % index:
                faults.append("chain %d ends at %s, not scan_out[%d]" % (index, found["output"], index))
        parity = 0
        entries = []
        for flop in flops:
            parity ^= 1
            entries.append((flop, parities.get(flop, parity)))
        chains.append({"input": port, "output": "scan_out[%d]" % index, "flops": entries,
                       "parity": found["parity"] if found else parity,
                       "route": ["the top's report (%d)" % len(entries)]})
    return chains


def partition_chains(report):
    chains = []
    for chain in sorted(report):
        flops = []
        parity = 0
        for name in report[chain]:
            parity ^= 1
            flops.append(((None, name), parity))
        chains.append({"input": "scan_in[%d]" % chain, "output": "scan_out[%d]" % chain, "flops": flops,
                       "parity": parity, "route": ["chain %d (%d)" % (chain, len(flops))]})
    return chains


def reference(flop):
    """Output of a flop as the testbench names it, every level escaped."""
    instance, name = flop
    levels = ([instance] if instance else []) + [name]
    return "dut." + ".".join("\\%s " % level for level in levels) + ".QN"


def testbench(module, chains, cases, seed, path):
    """Testbench that shifts a random stream through every chain at once."""
    longest = max(len(chain["flops"]) for chain in chains)
    cycles = longest + SNAPSHOTS
    generator = random.Random(seed)
    lines = ["`timescale 1ns/1ps", "// Generated by scripts/scan_shift.py", "module scan_tb;"]
    lines.append("  localparam integer CYCLES = %d;" % cycles)
    lines.append("  localparam integer FIRST_SNAPSHOT = %d;" % longest)
    clocks = [port for port in module.ports if port in ("clk", "axi_clk")]
    for clock in clocks:
        lines.append("  reg %s = 1'b0;" % clock)
        lines.append("  always #%g %s = ~%s;" % (PERIOD_NS / 2, clock, clock))
    width = module.ports["scan_in"][1]
    out_width = module.ports["scan_out"][1]
    lines.append("  reg [%d:%d] scan_in = 0;" % width)
    lines.append("  wire [%d:%d] scan_out;" % out_width)
    lines.append("  reg [CYCLES-1:0] stream [0:%d];" % (len(chains) - 1))
    lines.append("  integer errors [0:%d];" % (len(chains) - 1))
    lines.append("  integer cycle;")

    # Hold every other input at its case value, else low
    connections = []
    for port, (direction, port_width) in module.ports.items():
        if port in clocks or port in ("scan_in", "scan_out"):
            connections.append(".%s(%s)" % (port, port))
        elif direction == "input":
            bits = 1 if port_width is None else abs(port_width[0] - port_width[1]) + 1
            value = cases.get(port, 0)
            connections.append(".%s({%d{1'b%d}})" % (port, bits, value))
        else:
            connections.append(".%s()" % port)
    lines.append("  %s dut (\n    %s);" % (module.name, ",\n    ".join(connections)))

    # Compare a flop or an output with the stream, X before it arrives
    lines += [
        "  task automatic check(input integer chain, input integer stage, input integer parity,",
        "                       input value, input integer is_output);",
        "    reg expected;",
        "    begin",
        "      if (cycle < stage) begin",
        "        if (is_output && value !== 1'bx) begin",
        "          if (errors[chain] < 4) $display(\"chain %0d: scan_out %b after %0d edges, still X expected\",",
        "                                          chain, value, cycle + 1);",
        "          errors[chain] = errors[chain] + 1;",
        "        end",
        "      end else begin",
        "        expected = stream[chain][cycle - stage] ^ parity[0];",
        "        if (value !== expected) begin",
        "          if (errors[chain] < 4) $display(\"chain %0d: %s %0d holds %b after %0d edges, %b expected\",",
        "                                          chain, is_output ? \"scan_out, stage\" : \"flop at\", stage,",
        "                                          value, cycle + 1, expected);",
        "          errors[chain] = errors[chain] + 1;",
        "        end",
        "      end",
        "    end",
        "  endtask",
    ]

    lines.append("  task automatic check_outputs;")
    lines.append("    begin")
    for index, chain in enumerate(chains):
        out_bit = int(re.search(r"\d+", chain["output"]).group())
        lines.append("      check(%d, %d, %d, scan_out[%d], 1);"
                     % (index, len(chain["flops"]) - 1, chain["parity"], out_bit))
    lines.append("    end")
    lines.append("  endtask")

    lines.append("  task automatic check_flops;")
    lines.append("    begin")
    for index, chain in enumerate(chains):
        for stage, (name, parity) in enumerate(chain["flops"]):
            lines.append("      check(%d, %d, %d, %s, 0);" % (index, stage, parity, reference(name)))
    lines.append("    end")
    lines.append("  endtask")

    lines.append("  initial begin")
    for index, chain in enumerate(chains):
        bits = "".join(generator.choice("01") for _ in range(cycles))
        lines.append("    stream[%d] = %d'b%s;" % (index, cycles, bits))
        lines.append("    errors[%d] = 0;" % index)
    lines.append("    $display(\"shifting %%0d cycles, period %g ns\", CYCLES);" % PERIOD_NS)
    lines.append("    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin")
    for index, chain in enumerate(chains):
        in_bit = int(re.search(r"\d+", chain["input"]).group())
        lines.append("      scan_in[%d] = stream[%d][cycle];" % (in_bit, index))
    lines.append("      @(posedge %s);" % clocks[0])
    lines.append("      @(negedge %s);" % clocks[0])
    lines.append("      check_outputs;")
    lines.append("      if (cycle >= FIRST_SNAPSHOT) check_flops;")
    lines.append("    end")
    for index, chain in enumerate(chains):
        lines.append("    $display(\"result chain %d %s to %s: %d flops, %%0d mismatches\", errors[%d]);"
                     % (index, chain["input"], chain["output"], len(chain["flops"]), index))
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return cycles


def main():
    parser = argparse.ArgumentParser(description="Shift a random stream through every scan chain of a layout.")
    parser.add_argument("--layout", required=True, choices=layouts.LAYOUTS)
    parser.add_argument("--stage", help="database to read (final or place); default final, else place")
    parser.add_argument("--swap", help="CHAIN:P:Q swaps two flops in the order read from the report")
    parser.add_argument("--out", help="work folder (default build/checks/scan/LAYOUT, "
                                      "build/checks/eco/scan/LAYOUT for the ECO)")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--revision", choices=layouts.REVISIONS, default="base",
                        help="eco reads the ECO's slice layouts, with the base's crossbar and top")
    arguments = parser.parse_args()
    layouts.use_revision(arguments.revision)

    layout = arguments.layout
    level = layouts.level_of(layout)
    out = os.path.abspath(arguments.out or layouts.out_dir("scan", layout))
    os.makedirs(out, exist_ok=True)
    print("scan shift: %s at %g MHz, commit %s" % (layout, 1000 / PERIOD_NS, layouts.git_commit()))
    if layouts.revision != "base":
        print("  revision: " + layouts.describe_revision())

    # Databases and chain reports
    db, stage = layouts.database(layout, arguments.stage)
    if not db:
        print("scan shift: FAIL, %s has no database" % layout)
        return 1
    print("  " + layouts.describe(layout, db, stage))
    faults = []
    reports = {}
    for partition in layouts.PARTITIONS if level == "ldpc_dec" else [layout]:
        part_db, part_stage = layouts.database(partition, "final") if level == "ldpc_dec" else (db, stage)
        report_path = os.path.join(layouts.layout_dir(partition), "reports", "scan_chains.rpt")
        if not part_db or not os.path.exists(report_path):
            print("scan shift: FAIL, %s has no routed database or no chain report" % partition)
            return 1
        if os.path.getmtime(report_path) > os.path.getmtime(part_db):
            faults.append("%s: chain report is newer than %s, so a new run is under way"
                          % (partition, os.path.basename(part_db)))
        report_path, reports[partition] = read_report(partition)
        print("  %s: %s, %d chains (written %s)" % (partition, os.path.relpath(report_path, layouts.ROOT),
                                                     len(reports[partition]), layouts.stamp(report_path)))
        if level == "ldpc_dec":
            print("  " + layouts.describe(partition, part_db, part_stage))

    swap = [int(value) for value in arguments.swap.split(":")] if arguments.swap else None
    if swap and level != "ldpc_dec":
        swap_flops(reports[layout], *swap)

    # Netlists and cell models
    netlists = [layouts.write_netlist(layout, db, out)]
    if level == "ldpc_dec":
        for partition in layouts.PARTITIONS:
            netlists.append(layouts.write_netlist(partition, layouts.database(partition, "final")[0], out))
    print("  netlists written: %s" % ", ".join(os.path.relpath(path, layouts.ROOT) for path in netlists))
    models = os.path.join(out, "cells.v")
    command = [sys.executable, os.path.join(layouts.ROOT, "scripts", "cell_models.py"), "--out", models]
    for path in netlists:
        command += ["--netlist", path]
    for path in layouts.SRAM_MODELS:
        command += ["--module", os.path.basename(path)[:-2]]
    if subprocess.run(command).returncode:
        print("scan shift: FAIL, the cell models do not cover the netlist")
        return 1

    # Chains: from the report at a partition, traced through the top's netlist at the top
    modules = {}
    for path in netlists:
        modules.update(netlist.read(path))
    module = modules[layout]
    if level == "ldpc_dec":
        partition_ports = {name: modules[name].ports for name in layouts.PARTITIONS}
        top_report = {}
        top_report_path = os.path.join(layouts.layout_dir(layout), "reports", "scan_chains.rpt")
        if os.path.exists(top_report_path):
            top_report = read_report(layout)[1]
            print("  %s: %s, %d chains (written %s)" % (layout, os.path.relpath(top_report_path, layouts.ROOT),
                                                         len(top_report), layouts.stamp(top_report_path)))
            if os.path.getmtime(top_report_path) > os.path.getmtime(db):
                faults.append("the top's chain report is newer than %s" % os.path.basename(db))

            # Take the re-made partitions' segments from their own reports, because the top's
            # report was written against the base's partitions
            if layouts.revision != "base":
                masters = {name: master for name, (master, pins) in module.instances.items()
                           if master in layouts.PARTITIONS}
                base_reports = {partition: read_report(partition, "base")[1] for partition in layouts.PARTITIONS}
                top_report = revise_top_report(top_report, masters, base_reports, reports, faults)
        if swap:
            swap_flops(top_report or reports[layouts.PARTITIONS[0]], *swap)
        chains, trace_faults, missing = top_chains(module, partition_ports, reports)
        faults += trace_faults
        if top_report:
            chains = follow_report(chains, top_report, faults)
        if missing:
            faults.append("%d scan flops of the top are on no chain%s" % (
                len(missing), " (the top's chains are not stitched in this database)" if stage != "final" else ""))
    else:
        chains = partition_chains(reports[layout])
    for chain in chains:
        print("  %s to %s: %d flops through %s" % (chain["input"], chain["output"], len(chain["flops"]),
                                                   ", ".join(chain["route"])))
    chains = [chain for chain in chains if chain["output"]]
    if not chains:
        print("scan shift: FAIL, no chain reaches scan_out")
        return 1

    # Testbench and simulation
    cases = case_values(level)
    cases.setdefault("scan_en", 1)
    print("  shift mode: %s, every other input low" % ", ".join("%s = %d" % item for item in sorted(cases.items())))
    bench = os.path.join(out, "scan_tb.sv")
    cycles = testbench(module, chains, cases, arguments.seed, bench)
    files = os.path.join(out, "files.f")
    with open(files, "w") as handle:
        handle.write("\n".join([models] + layouts.SRAM_MODELS + netlists + [bench]) + "\n")
    simulator = shlex.split(os.environ.get("SIM_RUN", ""))
    if not simulator:
        print("scan shift: FAIL, SIM_RUN is not set (run through make)")
        return 1
    log = os.path.join(out, "sim.log")
    print("  simulating %d cycles of %d chains; log %s" % (cycles, len(chains), os.path.relpath(log, layouts.ROOT)))
    with open(log, "w") as handle:
        result = subprocess.run(simulator + ["-f", files, "--top", "scan_tb"], stdout=handle,
                                stderr=subprocess.STDOUT, cwd=out)
    with open(log) as handle:
        text = handle.read()
    results = re.findall(r"^result chain (\d+) (\S+) to (\S+): (\d+) flops, (\d+) mismatches", text, re.M)
    for line in re.findall(r"^chain \d+: .*$", text, re.M)[:12]:
        print("    " + line)
    for index, port_in, port_out, count, mismatches in results:
        verdict = "ok" if mismatches == "0" else "FAIL"
        print("  chain %s %s to %s: %s flops, %s mismatches, %s" % (index, port_in, port_out, count, mismatches,
                                                                   verdict))
        if mismatches != "0":
            faults.append("chain %s: %s mismatches" % (index, mismatches))
    if result.returncode or len(results) != len(chains):
        faults.append("the simulation ended with code %d and %d of %d chain results"
                      % (result.returncode, len(results), len(chains)))
        print("\n".join("    " + line for line in text.strip().splitlines()[-10:]))
    if faults:
        for fault in faults:
            print("  fault: " + fault)
        print("scan shift %s: FAIL" % layout)
        return 1
    print("scan shift %s: PASS, %d chains, %d flops, every bit out after exactly its chain's length"
          % (layout, len(chains), sum(len(chain["flops"]) for chain in chains)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
