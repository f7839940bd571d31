#!/usr/bin/env python3
# A deliberate test bug, which gives the dialog table back its old faults
# ============================================================================
# table_age_capped.py
# Dialog table copy with capped ages and a busy scrub
# ============================================================================

import sys
from pathlib import Path

source = Path("rtl/top/spc_dialog_table.sv")
target = Path(sys.argv[1])
text = source.read_text()

# ---- ages compared only up to 2,048 lookups ----------------------------
old = "assign victim_b = (age_of(s7_scale_b, s7_steps_b) > age_of(s7_scale_a, s7_steps_a));"
new = ("assign victim_b = ((|s7_steps_b[19:11] ? 20'd2048 : s7_steps_b)"
       " > (|s7_steps_a[19:11] ? 20'd2048 : s7_steps_a));")
if text.count(old) != 1:
    sys.exit("table_age_capped: the victim choice is not in the table RTL")
text = text.replace(old, new)

# ---- scrub holds the issue after six lookups ---------------------------
old = "(scrub_pace[b] >= 11'd2000)"
if text.count(old) != 1:
    sys.exit("table_age_capped: the scrub's overdue threshold is not in the table RTL")
text = text.replace(old, "(scrub_pace[b] >= 11'd6)")

target.write_text(text)
print(f"table_age_capped: {target} has ages capped at 2,048 and a scrub overdue after 6 lookups")
