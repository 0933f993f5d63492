#!/usr/bin/env python3
# ==============================================================================
# scan_chains.py  Scan chains traced and judged in a gate netlist
# ==============================================================================
"""Usage: scan_chains.py NETLIST [--chains N] [--balance N] [--bench FILE] [--list FILE]"""

import argparse
import os
import random
import sys
from pathlib import Path

from gate_netlist import Netlist

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
CELL_MODELS = [KIT / "sg13g2_stdcell/verilog/sg13g2_stdcell.v",
               KIT / "sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v",
               KIT / "sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v",
               KIT / "sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v",
               KIT / "sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v"]

CLOCKS       = ("core_clk", "axil_clk")
LOCKUP       = "sg13g2_dllrq_1"
CLOCK_GATE   = "sg13g2_slgcp_1"
EXTRA_BITS   = 16
PATTERN_SEED = 20


def is_scan_flop(cell):
    return cell.startswith("sg13g2_sdf")


# Cells a signal passes through: input pin, output pin and inversion
def through(cell):
    if cell.startswith(("sg13g2_buf_", "sg13g2_dlygate")):
        return "A", "X", False
    if cell.startswith("sg13g2_inv_"):
        return "A", "Y", True
    return None


class Chains:
    def __init__(self, netlist):
        self.netlist = netlist
        self.faults = []
        self.notes = []

    def fault(self, text):
        self.faults.append(text)

    # Driver of a net behind buffers and inverters, with the number of inversions
    def source(self, net, clock_gates=False):
        netlist, inversions = self.netlist, 0
        for _ in range(64):
            if net not in netlist.driver:
                return None, None, inversions
            instance, pin = netlist.driver[net]
            if instance == "port":
                return "port", pin, inversions
            cell = netlist.cells[instance]
            passing = through(cell)
            if passing and pin == passing[1]:
                net = netlist.pins[instance].get(passing[0])
                inversions += passing[2]
            elif clock_gates and cell == CLOCK_GATE and pin == "GCLK":
                net = netlist.pins[instance].get("CLK")
            else:
                return instance, pin, inversions
        return None, None, inversions

    # Loads of a net beyond buffers and inverters, each with its inversions
    def sinks(self, net):
        found, waiting, seen = [], [(net, 0)], set()
        while waiting:
            current, inversions = waiting.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in self.netlist.loads[current]:
                cell = self.netlist.cells.get(instance, "")
                passing = through(cell)
                if passing and pin == passing[0] and passing[1] in self.netlist.pins[instance]:
                    waiting.append((self.netlist.pins[instance][passing[1]], inversions + passing[2]))
                else:
                    found.append((instance, pin, inversions))
        return found

    def clock_port(self, instance, pin):
        instance_found, port, inversions = self.source(self.netlist.pins[instance].get(pin), clock_gates=True)
        if instance_found != "port" or port not in CLOCKS or inversions % 2:
            return None
        return port

    # Next scan element: a scan flop's SCD, a lockup latch's D or a scan output
    def next_hops(self, net):
        hops = []
        for instance, pin, inversions in self.sinks(net):
            cell = self.netlist.cells.get(instance, "")
            if instance == "port" and pin.startswith("scan_out["):
                hops.append((instance, pin, inversions))
            elif is_scan_flop(cell) and pin == "SCD":
                hops.append((instance, pin, inversions))
            elif cell == LOCKUP and pin == "D":
                hops.append((instance, pin, inversions))
        return hops

    def trace(self, count):
        netlist = self.netlist
        self.chains, self.inversions = [], []
        on_chain = {}
        for chain in range(count):
            net, elements, inversions = f"scan_in[{chain}]", [], 0
            if netlist.ports.get("scan_in") != "input" or net not in netlist.driver:
                self.fault(f"chain {chain}: no port scan_in[{chain}]")
                self.chains.append([])
                self.inversions.append(0)
                continue
            while True:
                hops = self.next_hops(net)
                where = elements[-1] if elements else f"scan_in[{chain}]"
                if len(hops) != 1:
                    self.fault(f"chain {chain}: {len(hops)} scan loads after {where}: {hops[:3]}")
                    break
                instance, pin, hop_inversions = hops[0]
                inversions += hop_inversions
                if instance == "port":
                    if pin != f"scan_out[{chain}]":
                        self.fault(f"chain {chain}: ends on {pin}")
                    break
                if instance in on_chain:
                    self.fault(f"chain {chain}: {instance} is already on chain {on_chain[instance]}")
                    break
                on_chain[instance] = chain
                elements.append(instance)
                net = netlist.pins[instance].get("Q")
                if net is None:
                    self.fault(f"chain {chain}: {instance} drives nothing")
                    break
            self.chains.append(elements)
            self.inversions.append(inversions)

        flops = [name for name, cell in netlist.cells.items() if is_scan_flop(cell)]
        missing = [name for name in flops if name not in on_chain]
        if missing:
            self.fault(f"{len(missing)} scan flops on no chain: {missing[:3]}")
        self.traced = not self.faults
        self.notes.append(f"{len(flops)} scan flops, {sum(self.lengths())} on chains")

    def lengths(self):
        return [sum(is_scan_flop(self.netlist.cells[name]) for name in chain) for chain in self.chains]

    def check_balance(self, balance):
        lengths = self.lengths()
        spread = max(lengths) - min(lengths)
        if spread > balance or min(lengths) == 0:
            self.fault(f"chain lengths {min(lengths)} to {max(lengths)} differ by {spread}, limit {balance}")

    def check_lockups(self):
        passes, latched = 0, 0
        for chain, elements in enumerate(self.chains):
            previous, latch = None, None
            for instance in elements:
                cell = self.netlist.cells[instance]
                if cell == LOCKUP:
                    latch = instance
                    continue
                clock = self.clock_port(instance, "CLK")
                if clock is None:
                    self.fault(f"{instance}: clock pin not reached from a clock port through buffers and gates")
                if previous and previous[1] == "axil_clk" and clock == "core_clk":
                    passes += 1
                    if latch is None:
                        self.fault(f"chain {chain}: {previous[0]} (axil_clk) to {instance} (core_clk) "
                                   "without a lockup latch")
                    elif self.clock_port(latch, "GATE_N") != "axil_clk":
                        self.fault(f"chain {chain}: lockup latch {latch} is not opened by axil_clk")
                    else:
                        latched += 1
                previous, latch = (instance, clock), None
        self.notes.append(f"{passes} passes from axil_clk to core_clk, {latched} with a lockup latch")

    def check_synchronizers(self):
        firsts = [name for name, cell in self.netlist.cells.items() if "stage_first" in name and is_scan_flop(cell)]
        for first in firsts:
            second = first.replace("stage_first", "stage_second")
            loads = self.sinks(self.netlist.pins[first].get("Q"))
            strays = [(instance, pin) for instance, pin, _ in loads if instance != second or pin not in ("D", "SCD")]
            if strays or not loads:
                self.fault(f"{first} feeds {strays[:3] or 'nothing'}, not only {second}")
        if not firsts:
            self.fault("no synchronizer first stage found")
        self.notes.append(f"{len(firsts)} synchronizer first stages feed only their second stage")

    # The test enable of gates and flops comes from scan_en through buffers alone. Repair buffers with inverter
    # pairs too, so an even number of inverters counts as a buffer.
    def check_scan_enables(self):
        gates, good_gates, pairs = 0, 0, 0
        for instance, cell in self.netlist.cells.items():
            if cell != CLOCK_GATE and not is_scan_flop(cell):
                continue
            driver, port, inversions = self.source(self.netlist.pins[instance].get("SCE"))
            good = driver == "port" and port == "scan_en" and inversions % 2 == 0
            if not good:
                self.fault(f"{instance}: SCE driven from {driver} {port}, not from scan_en through buffers")
            gates += cell == CLOCK_GATE
            good_gates += good and cell == CLOCK_GATE
            pairs += good and inversions > 0
        if not gates:
            self.fault("no clock gate found")
        self.notes.append(f"{good_gates} of {gates} clock gates with SCE from scan_en, "
                          f"{pairs} enables through inverter pairs")

    def write_list(self, path):
        with open(path, "w") as out:
            for chain, elements in enumerate(self.chains):
                for instance in elements:
                    out.write(f"{chain} {self.netlist.cells[instance]} {instance}\n")

    def write_bench(self, path, top):
        count = len(self.chains)
        lengths = self.lengths()
        width = max(lengths) + EXTRA_BITS
        cycles = width + max(lengths)
        draw = random.Random(PATTERN_SEED)
        patterns = [draw.getrandbits(width) for _ in range(count)]

        connections = []
        for name, direction in self.netlist.ports.items():
            if direction != "input":
                connections.append(f"        .{name}({name if name == 'scan_out' else ''})")
            elif name in CLOCKS:
                connections.append(f"        .{name}(clock)")
            elif name in ("core_rst_n", "axil_rst_n", "scan_en", "test_mode"):
                connections.append(f"        .{name}(1'b1)")
            elif name == "scan_in":
                connections.append(f"        .{name}(scan_in)")
            else:
                connections.append(f"        .{name}('0)")

        lines = [
            "`timescale 1ns/10ps",
            "",
            "module scan_shift_tb;",
            "",
            "    reg                 clock = 1'b0;",
            f"    reg  [{count - 1}:0]         scan_in = '0;",
            f"    wire [{count - 1}:0]         scan_out;",
            f"    reg  [{width - 1}:0]       pattern [0:{count - 1}];",
            f"    integer             length [0:{count - 1}];",
            f"    reg                 inverted [0:{count - 1}];",
            "    integer             cycle;",
            "    integer             chain;",
            "    integer             checked;",
            "    integer             errors;",
            "    reg                 expected;",
            "",
            f"    {top} dut (",
            ",\n".join(connections),
            "    );",
            "",
            "    always #10 clock = ~clock;",
            "",
            "    initial begin",
        ]
        for chain in range(count):
            lines.append(f"        pattern[{chain}]  = {width}'h{patterns[chain]:x};")
            lines.append(f"        length[{chain}]   = {lengths[chain]};")
            lines.append(f"        inverted[{chain}] = 1'b{self.inversions[chain] % 2};")
        lines += [
            "        checked = 0;",
            "        errors  = 0;",
            "",
            "        // Data changes at the falling edge and is read before the rising one",
            f"        for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
            f"            for (chain = 0; chain < {count}; chain = chain + 1)",
            f"                scan_in[chain] = cycle < {width} ? pattern[chain][cycle] : 1'b0;",
            "            #5;",
            f"            for (chain = 0; chain < {count}; chain = chain + 1) begin",
            f"                if (cycle >= length[chain] && cycle < length[chain] + {width}) begin",
            "                    expected = pattern[chain][cycle - length[chain]] ^ inverted[chain];",
            "                    checked  = checked + 1;",
            "                    if (scan_out[chain] !== expected) begin",
            "                        errors = errors + 1;",
            "                        if (errors <= 20)",
            "                            $display(\"scan_shift: chain %0d cycle %0d scan_out %b expected %b\",",
            "                                     chain, cycle, scan_out[chain], expected);",
            "                    end",
            "                end",
            "            end",
            "            #15;",
            "        end",
            "",
            "        $display(\"scan_shift: %0d bits compared, %0d wrong\", checked, errors);",
            "        if (errors != 0 || checked == 0)",
            "            $fatal(1, \"scan_shift: FAIL\");",
            "        $display(\"scan_shift: PASS\");",
            "        $finish;",
            "    end",
            "",
            "endmodule",
        ]
        Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--balance", type=int, default=10)
    parser.add_argument("--bench")
    parser.add_argument("--list")
    args = parser.parse_args()

    netlist = Netlist(args.netlist, CELL_MODELS)
    chains = Chains(netlist)
    chains.trace(args.chains)
    chains.check_balance(args.balance)
    chains.check_lockups()
    chains.check_synchronizers()
    chains.check_scan_enables()

    for chain, elements in enumerate(chains.chains):
        latches = sum(netlist.cells[name] == LOCKUP for name in elements)
        inverted = " inverted" if chains.inversions[chain] % 2 else ""
        print(f"chain {chain}: {chains.lengths()[chain]:5d} flops, {latches} lockup latches{inverted}")
    for note in chains.notes:
        print(f"note: {note}")
    for fault in chains.faults[:30]:
        print(f"FAIL {fault}")
    if args.list:
        chains.write_list(args.list)
    # A bench is written whenever every chain is whole, so that a broken rule does not hide the shift
    if args.bench and chains.traced:
        chains.write_bench(args.bench, netlist.name)
    print(f"scan_chains: {len(chains.faults)} faults")
    sys.exit(1 if chains.faults else 0)


if __name__ == "__main__":
    main()
