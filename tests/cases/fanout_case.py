import sys

import odb

from odb_case import connect, make_block, place, read_kit

# A buffer that drives LOADS inverters in a row east of it (the kit's
# fanout limit is 8), each inverter's output left open, for the repair
# rounds' fanout split (flow/common/eco.tcl):
#   fanout_case.py LOADS DATABASE


def make(loads, out):
    db = odb.dbDatabase.create()
    lib = read_kit(db)
    block = make_block(db, lib, "fanout_case", 400.0, 40.0, 8, 800)
    driver = place(block, "sg13g2_buf_1", "driver", 10.0, 11.34, lib)
    source = odb.dbNet_create(block, "source")
    odb.dbBTerm_create(source, "source").setIoType("INPUT")
    connect(source, driver, "A")
    net = odb.dbNet_create(block, "wide")
    connect(net, driver, "X")
    for index in range(loads):
        load = place(block, "sg13g2_inv_1", f"load_{index}", 30.0 + 15.0 * index, 11.34, lib)
        connect(net, load, "A")
        connect(odb.dbNet_create(block, f"out_{index}"), load, "Y")
    odb.write_db(db, out)


make(int(sys.argv[1]), sys.argv[2])
