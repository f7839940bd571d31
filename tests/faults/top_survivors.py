#!/usr/bin/env python3
# ============================================================================
# top_survivors.py
# Top RTL copies carrying one surviving mutant each
# ============================================================================

import sys
from pathlib import Path

# ---- mutants -------------------------------------------------------------
# Each mutant names its source file, the one line it changes and the line
# that replaces it. The bank-1 mutant keeps the other banks' logic intact.
MUTANTS = {
    "relay_hold": (
        "rtl/top/spc_reg_relay.sv",
        "    if (request_start) begin\n      hold_we    <= reg_we;",
        "    if (1'b1) begin\n      hold_we    <= reg_we;",
    ),
    "due_pending": (
        "rtl/top/spc_dialog_table.sv",
        "    assign scrub_due[b]     = scrub_pace[b][10] | scrub_pending[b];",
        "    assign scrub_due[b]     = scrub_pace[b][10] | ((b == 1) ? ~scrub_pending[b] : scrub_pending[b]);",
    ),
    "moved_bit15": (
        "rtl/top/spc_dialog_table.sv",
        "        scrub_moved[b] <= moved(sequence_number, scrub_stamp[b]);",
        "        scrub_moved[b] <= moved(sequence_number, scrub_stamp[b]) | ((b == 1) ? 21'h8000 : 21'h0);",
    ),
}

if len(sys.argv) != 3 or sys.argv[1] not in MUTANTS:
    sys.exit(f"usage: top_survivors.py {{{','.join(MUTANTS)}}} <target file>")

name = sys.argv[1]
source, old, new = MUTANTS[name]
text = Path(source).read_text()
if text.count(old) != 1:
    sys.exit(f"top_survivors: the line of {name} is not in {source}")
Path(sys.argv[2]).write_text(text.replace(old, new))
print(f"top_survivors: {sys.argv[2]} is {source} with {name}")
