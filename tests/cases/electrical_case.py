import sys

import odb

from odb_case import connect, make_block, place, read_kit

# Nets for the fix stage's slew and capacitance fixes
# (flow/common/electrical_fix.tcl), each from an input port, loads 900 um
# east of their driver unless said otherwise:
#   gate      a nor2_1 that drives one inverter
#   small     a buf_2 that drives one inverter 400 um east
#   largest   a buf_16 that drives two inverters beside it and two far
#   heavy     a nor2_1 that drives twelve inverters
#   wide      a buf_16 that drives two inverters beside it and eight far
#   clock     a buf_16 leaf on a clock net that drives two flops beside it
#             and two far, from a parent net with a buf_16 root
#   near      a buf_1 that drives one inverter 20 um east
#   electrical_case.py DATABASE


def make(out):
    db = odb.dbDatabase.create()
    lib = read_kit(db)
    block = make_block(db, lib, "electrical_case", 1000.0, 100.0, 24, 2000)

    def port(name):
        net = odb.dbNet_create(block, name)
        odb.dbBTerm_create(net, name).setIoType("INPUT")
        return net

    def loads(net, stem, xs, row, master="sg13g2_inv_1", pin="A"):
        for index, x in enumerate(xs):
            load = place(block, master, f"{stem}_load_{index}", x, 3.78 * row, lib)
            connect(net, load, pin)
            if master == "sg13g2_inv_1":
                connect(odb.dbNet_create(block, f"{stem}_out_{index}"), load, "Y")

    def driver(master, name, row, ins):
        inst = place(block, master, f"{name}_driver", 10.0, 3.78 * row, lib)
        for pin, net in ins.items():
            connect(net, inst, pin)
        out = odb.dbNet_create(block, name)
        connect(out, inst, "Y" if master.startswith("sg13g2_nor") else "X")
        return out

    a = port("in_a")
    b = port("in_b")
    loads(driver("sg13g2_nor2_1", "gate", 1, {"A": a, "B": b}), "gate", [910.0], 1)
    loads(driver("sg13g2_buf_2", "small", 3, {"A": a}), "small", [410.0], 3)
    loads(driver("sg13g2_buf_16", "largest", 5, {"A": a}), "largest", [40.0, 50.0, 900.0, 910.0], 5)
    loads(driver("sg13g2_nor2_1", "heavy", 7, {"A": a, "B": b}), "heavy", [900.0 + 5.0 * i for i in range(12)], 7)
    loads(driver("sg13g2_buf_1", "near", 9, {"A": a}), "near", [30.0], 9)
    loads(driver("sg13g2_buf_16", "wide", 17, {"A": a}), "wide", [40.0, 50.0] + [900.0 + 5.0 * i for i in range(8)], 17)

    clock_in = port("clk")
    clock_in.setSigType("CLOCK")
    root = driver("sg13g2_buf_16", "clock_root", 11, {"A": clock_in})
    root.setSigType("CLOCK")
    leaf = place(block, "sg13g2_buf_16", "clock_leaf_driver", 30.0, 3.78 * 13, lib)
    connect(root, leaf, "A")
    leaf_net = odb.dbNet_create(block, "clock_leaf")
    leaf_net.setSigType("CLOCK")
    connect(leaf_net, leaf, "X")
    for index, x in enumerate([50.0, 60.0, 900.0, 915.0]):
        flop = place(block, "sg13g2_dfrbp_1", f"clock_flop_{index}", x, 3.78 * 15, lib)
        connect(leaf_net, flop, "CLK")
        connect(a, flop, "D")
        connect(b, flop, "RESET_B")
    odb.write_db(db, out)


make(sys.argv[1])
