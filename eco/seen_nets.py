import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
import liberty_models
from netlist import Netlist

parser = argparse.ArgumentParser(description="Check that the nets which the metal-only fix of release 1.4 joins have "
                                 "the functions that it assumes, by random simulation of the routed netlist of 1.3")
parser.add_argument("--netlist", required=True)
parser.add_argument("--liberty", required=True)
parser.add_argument("--samples", type=int, default=4096)
args = parser.parse_args()

netlist = Netlist(args.netlist)
library = liberty_models.read_cells(args.liberty, set(netlist.cells.values()))
WIDTH = args.samples
ALL = (1 << WIDTH) - 1
sys.setrecursionlimit(100000)

# GATE FUNCTIONS
# Each sample is one bit of a Python integer, and Verilog's operators bind as Python's do. Registers,
# macros and ports are free inputs.
functions = {}
for name, cell in library.items():
    if cell["ff"] or cell["latch"] or cell["gating"]:
        continue
    functions[name] = {}
    for pin in cell["pins"]:
        if pin["direction"] == "output" and pin["function"]:
            text = liberty_models.to_verilog(pin["function"]).replace("1'b1", "ALL").replace("1'b0", "0")
            functions[name][pin["name"]] = compile("(%s) & ALL" % text, name, "eval")


def simulate(fixed, seed):
    chance = random.Random(seed)
    values = dict(fixed)

    def value(net):
        if net not in values:
            driver = netlist.drivers.get(net)
            if driver is None:
                sys.exit("seen_nets: net %s has no driver" % net)
            instance = driver[0]
            if instance == "port" or netlist.cells[instance] not in functions:
                values[net] = chance.getrandbits(WIDTH)
            else:
                cell = functions[netlist.cells[instance]]
                pins = {pin: value(other) for pin, other in netlist.pins[instance].items() if pin not in cell}
                pins["ALL"] = ALL
                for pin, expression in cell.items():
                    if pin in netlist.pins[instance]:
                        values[netlist.pins[instance][pin]] = eval(expression, {}, pins)
        return values[net]

    return value


def biased(chance, bits):
    """Registers that take the given values in about half the samples, and random values in the rest."""
    half = chance.getrandbits(WIDTH)
    return {net: (half if bit else 0) | (chance.getrandbits(WIDTH) & ~half & ALL) for net, bit in bits.items()}


def address_bits(address):
    return {"u_ctrl_regs.address[%d]" % k: (address >> k) & 1 for k in range(12)}


def equals(value, bits):
    result = ALL
    for net, bit in bits.items():
        result &= value(net) if bit else ~value(net) & ALL
    return result


failures = 0


def claim(text, ok, hits):
    global failures
    good = ok and hits >= 16
    failures += not good
    print("%s  %s (%d samples hit)" % ("PASS" if good else "FAIL", text, hits))


def pin_net(instance, pin):
    return netlist.pins.get(instance, {}).get(pin)


# STRUCTURE
# The new flop's leaf hangs on the counter gate's tree one level above the leaves, on the net that feeds
# the leaf of lock_loss[16], its neighbour in the chain.
gate = "u_ctrl_regs.u_gate_counter.u_cell"
flop = "u_ctrl_regs.rd_data[9]$_DFFE_PP0P_"
neighbour = "u_ctrl_regs.lock_loss[16]$_DFFE_PP0P_"
leaf = netlist.drivers.get(pin_net(neighbour, "CLK"), ("", ""))[0]
trunk = netlist.drivers.get("clknet_2_0__f__00376_", ("", ""))[0]
root = netlist.drivers.get(pin_net(trunk, "A"), ("", ""))[0]
for text, ok in [
    ("clknet_2_0__f__00376_ feeds the leaf of lock_loss[16]", pin_net(leaf, "A") == "clknet_2_0__f__00376_"),
    ("clknet_2_0__f__00376_ lies two buffers below the counter gate",
     pin_net(root, "A") == pin_net(gate, "GCLK") and netlist.cells.get(trunk, "").startswith("sg13g2_buf")),
    ("_34828_ drives the D input of rd_data[9] and takes _04057_ on A2",
     pin_net("_34828_", "Y") == pin_net(flop, "D") and pin_net("_34828_", "A2") == "_04057_"),
    ("lock_loss[16] takes its scan input from lock_loss[17]", pin_net(neighbour, "SCD") == "u_ctrl_regs.lock_loss[17]"),
]:
    claim(text, ok, 16)

# SAME SIGNALS
value = simulate({}, 1)
mute = "u_ctrl_regs.quality_mute$_DFFE_PP0P_"
claim("net14501 is the scan enable of the quality mute flop", value("net14501") == value(pin_net(mute, "SCE")), WIDTH)
claim("net9356 is the reset of the quality mute flop", value("net9356") == value(pin_net(mute, "RESET_B")), WIDTH)
claim("clknet_2_0__f__00376_ carries the counter gate's clock", value("clknet_2_0__f__00376_") == value(pin_net(gate, "GCLK")),
      WIDTH)

# STATUS DECODE
chance = random.Random(2)
value = simulate(biased(chance, address_bits(0x00C)), 3)
status = equals(value, address_bits(0x00C))
claim("eco_net_160 is low exactly for address 0x00C", value("eco_net_160") == ~status & ALL, bin(status).count("1"))

# CLEAR_COUNTERS
# A write of CTRL: state WRITE (1), no reset request, strobe[1] and data[8].
bits = address_bits(0x004)
bits.update({"u_ctrl_regs.state[0]": 1, "u_ctrl_regs.state[1]": 0, "u_ctrl_regs.state[2]": 0,
             "u_core_reset.req": 0, "u_axi_reset.req": 0, "u_ctrl_regs.strobe[1]": 1, "u_ctrl_regs.data[8]": 1})
value = simulate(biased(chance, bits), 4)
clear = equals(value, bits)
claim("_01202_ is the inverse of clear_counters", value("_01202_") == ~clear & ALL, bin(clear).count("1"))

# READ VALUE, BIT 9
# rd_data[9] loads the read value (_03971_ low) in state READ (2) with no reset request and a register
# address, and nowhere else. There _04057_ must be its inverse and _04058_ high, so that a new term at
# A2 of _34828_ reaches rd_data[9] only with the read value.
read_state = {"u_ctrl_regs.state[0]": 0, "u_ctrl_regs.state[1]": 1, "u_ctrl_regs.state[2]": 0,
              "u_core_reset.req": 0, "u_axi_reset.req": 0}
value = simulate(biased(chance, read_state), 5)
load = ~value("_03971_") & ALL
claim("_03971_ is low only in state READ with no reset request", load & ~equals(value, read_state) & ALL == 0,
      bin(load).count("1"))
terms = {
    0x000: None,
    0x008: "u_ctrl_regs.train_step[1]",
    0x010: "u_ctrl_regs.rs_corrected[9]",
    0x014: "u_ctrl_regs.rs_uncorrectable[9]",
    0x018: "u_ctrl_regs.enc_mismatch[9]",
    0x01C: "u_mbist.fail_map[9]",
    0x020: "u_ctrl_regs.lock_loss[9]",
    0x024: "u_ctrl_regs.enc_state_preload[9]",
    0x02C: "u_eq.u_slice.mse[9]",
}
for address in (0x000, 0x004, 0x008, 0x00C, 0x010, 0x014, 0x018, 0x01C, 0x020, 0x024, 0x028, 0x02C, 0x030, 0x034, 0x038):
    bits = address_bits(address)
    bits.update(read_state)
    value = simulate(biased(chance, bits), address)
    if address == 0x000:
        read = ALL
    elif address in terms:
        read = value(terms[address])
    else:
        read = 0
    load = equals(value, bits)
    hits = bin(load).count("1")
    ok = value("_03971_") & load == 0 and (value("_04057_") ^ ~read) & load == 0 and ~value("_04058_") & load == 0
    claim("at address 0x%03X in READ, rd_data[9] loads the read value and _04057_ is its inverse" % address, ok, hits)

print("seen_nets: %d of the fix's assumptions fail" % failures)
sys.exit(1 if failures else 0)
