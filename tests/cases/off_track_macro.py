#!/usr/bin/env python3
"""Write a small placed L whose only fault is a macro with its pins off the M4 tracks."""

import os
import re
import subprocess
import sys

path = sys.argv[1]
here = os.path.dirname(os.path.abspath(__file__))
subprocess.run([sys.executable, os.path.join(here, "turned_macro.py"), path], check=True)
text = open(path).read()

# Turn the macro upright at 2.0 um, where its pin centres fall between M4 tracks
text = text.replace("- u_key fakeram7_64x256 + FIXED ( 2000 2000 ) E ;", "- u_key fakeram7_64x256 + FIXED ( 2000 2000 ) N ;")

# Move the flops and spares east and down, out of the upright macro
def move(match):
    return "%s+ PLACED ( %d %d )" % (match.group(1), int(match.group(2)) + 24000, int(match.group(3)) - 25000)


text = re.sub(r"^(- (?:flop|spare)_\S+ \S+ )\+ PLACED \( (\d+) (\d+) \)", move, text, flags=re.M)
text = text.replace("DESIGN turned_macro ;", "DESIGN off_track_macro ;")
open(path, "w").write(text)
print("Wrote %s" % path)
