import os
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
import clock_parity  # noqa: E402

# BAD INPUT
# One inverter goes in front of the first leaf buffer of the tree, which hands its registers an
# inverted clock. The parity check must name that buffer.
database = os.environ.get("DATABASE")
if not database or not os.path.exists(database):
    sys.exit(f"clock_parity_selftest: FAIL no database '{database}'")
tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()
if clock_parity.check(block):
    sys.exit("clock_parity_selftest: FAIL the database fails the parity check before it is altered")
leaf = next((inst for inst in block.getInsts() if inst.getName().startswith("clock_leaf_")), None)
if leaf is None:
    sys.exit("clock_parity_selftest: FAIL no clock_leaf_ buffer in the database")
source = leaf.findITerm("A").getNet()
inverter = odb.dbInst_create(block, block.getDataBase().findMaster("sky130_fd_sc_hd__clkinv_1"), "parity_selftest_inverter")
net = odb.dbNet_create(block, "parity_selftest_net")
leaf.findITerm("A").disconnect()
leaf.findITerm("A").connect(net)
inverter.findITerm("A").connect(source)
inverter.findITerm("Y").connect(net)

# VERDICT
failures = clock_parity.check(block)
expected = f"{leaf.getName()}/A sees"
if not any(failure.startswith(expected) for failure in failures):
    sys.exit(f"clock_parity_selftest: FAIL the check missed the inverted leaf {leaf.getName()} ({len(failures)} findings)")
print(f"clock_parity_selftest: PASS the check stops on {len(failures)} pins, first: {failures[0]}")
