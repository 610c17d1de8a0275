#!/usr/bin/env python3
"""Event unit without the reset of event_valid"""

import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
RESET_LINE = "      event_valid <= 1'b0;\n"

# Drop the one reset assignment of the event valid register
source = (ROOT / "rtl/umh_event.sv").read_text()
if source.count(RESET_LINE) != 1:
    sys.exit("xsim_lost_reset: rtl/umh_event.sv no longer has exactly one reset line for event_valid")
target = Path(sys.argv[1])
target.parent.mkdir(parents=True, exist_ok=True)
target.write_text(source.replace(RESET_LINE, ""))
print("xsim_lost_reset: wrote %s without the reset of event_valid" % target)
