import os
import sys

from openroad import Design, Tech

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", ".."))
import check_macro_inputs as check

good, bad = sys.argv[1], sys.argv[2]
tech = Tech()
tech.readLiberty(os.path.join(check.PLATFORM, "lib", "sg13g2_stdcell_typ_1p20V_25C.lib"))
design = Design(tech)
design.readDb(good)
block = design.getBlock()

# Address bit 0 of the view A color table gets the core reset, as an asynchronous clear would
macro = block.findInst("u_core/u_view_a/u_ct/u_macro")
register = check.source(macro.findITerm("A_ADDR[0]").getNet()).getInst()
reset_net = None
for inst in block.getInsts():
    pin = inst.findITerm("RESET_B")
    if pin is not None and pin.getNet() is not None and not check.tied_high(pin.getNet()):
        reset_net = pin.getNet()
        break
register.findITerm("RESET_B").disconnect()
register.findITerm("RESET_B").connect(reset_net)
print(f"planted reset net {reset_net.getName()} on {register.getName()}")
design.writeDb(bad)
