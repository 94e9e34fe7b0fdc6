# Cells of a layout by synthesis unit, in the json format of scripts/image_extract.py (run by openroad -python)
# image_extract.py groups the cells into five parts of the chip for the unit picture. The same neighbour vote is
# run here with one unit for each module instance of the RTL, for the area account.

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import image_extract

# Longer paths first, so that a unit inside another takes its own cells.
PREFIXES = [
    ("u_front.u_equalizer.g_lane[0].u_lane", "lane"),
    ("u_front.u_equalizer", "equalizer"),
    ("u_front.u_input", "input"),
    ("u_front.u_prefilter", "prefilter"),
    ("u_front.u_error", "error"),
    ("u_front.u_remodulator", "remodulator"),
    ("u_front", "front"),
    ("u_back.u_engine.u_butterfly", "butterfly"),
    ("u_back.u_engine.u_twiddle", "twiddle"),
    ("u_back.u_engine", "engine"),
    ("u_back.u_ring", "ring"),
    ("u_back.u_snapshot", "snapshot"),
    ("u_back.u_spectrum", "spectrum"),
    ("u_back.u_inversion", "inversion"),
    ("u_back.u_canceller", "canceller"),
    ("u_back.u_sequencer", "sequencer"),
    ("u_back.u_bin_output", "bin_output"),
    ("u_back", "back"),
    ("u_regs", "regs"),
    ("u_apb", "apb"),
]

image_extract.PREFIXES = PREFIXES
image_extract.UNITS = [unit for _, unit in PREFIXES] + ["top"]
image_extract.main()
