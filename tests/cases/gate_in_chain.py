#!/usr/bin/env python3
"""Put a spare AO22 into scan chain 0 of the turned-macro case.

From the DEF of tests/cases/turned_macro.py, write two DEFs: good.def, where
the AO22 takes the chain on both inputs of one AND term and the other term
is tied low (a buffer, as the rewiring ECO uses it), and bad.def, where that
other term is on a net of the chain further on, so that the gate is not a
buffer and the chain must be found broken.
"""

import pathlib
import re
import sys

source = pathlib.Path(sys.argv[1]).read_text()
out = pathlib.Path(sys.argv[2])
out.mkdir(parents=True, exist_ok=True)

# Chain 0 runs flop_0, flop_1, ...; net_flop_1 joins flop_0/QN to flop_1/SI
link = "- net_flop_1 ( flop_0 QN ) ( flop_1 SI ) ;"
if link not in source:
    sys.exit("the turned-macro DEF has no link from flop_0 to flop_1")


def variant(b_net):
    nets = [
        "- net_flop_1 ( flop_0 QN ) ( spare_0_ao22 A1 ) ( spare_0_ao22 A2 ) ;",
        "- eco_chain ( spare_0_ao22 Y ) ( flop_1 SI ) ;",
    ]
    if b_net is None:
        nets.append("- spare_0_low ( spare_0_tielo L ) ( spare_0_ao22 B1 ) ( spare_0_ao22 B2 ) ;")
    else:
        nets.append("- spare_0_low ( spare_0_tielo L ) ( spare_0_ao22 B2 ) ;")
    text = source.replace(link, "\n".join(nets))
    if b_net is not None:
        text, count = re.subn(r"(- %s \([^;]*)( ;)" % re.escape(b_net), r"\1 ( spare_0_ao22 B1 )\2", text)
        if count != 1:
            sys.exit("no net %s" % b_net)
    count = int(re.search(r"^NETS (\d+) ;", text, re.M).group(1))
    return re.sub(r"^NETS \d+ ;", "NETS %d ;" % (count + 2), text, flags=re.M)


(out / "good.def").write_text(variant(None))
(out / "bad.def").write_text(variant("net_flop_3"))
print("Wrote %s and %s" % (out / "good.def", out / "bad.def"))
