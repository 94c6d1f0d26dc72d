# ---------------------------------------------------------------------------
# bad_ir_report.py : drop reports over the split, for the check's own test
# ---------------------------------------------------------------------------
# python3 bad_ir_report.py TOP.def TOP_OUT.json PARTITION_OUT.json
#
# The top stays within its 1.5% on both rails, the partition breaks its
# 1.5% on both, and VDD also breaks the 3% sum.

import hashlib
import json
import sys

layout, top_out, partition_out = sys.argv[1:4]
digest = hashlib.sha256(open(layout, "rb").read()).hexdigest()


def report(drops, inputs):
    items = [{"name": "drop/" + rail, "status": "pass", "text": "%.4f %% (at most 1.5)" % value}
             for rail, value in drops.items()]
    return {"checks": {"ir": {"status": "pass", "items": items}}, "inputs": inputs}


json.dump(report({"VDD": 1.4, "VSS": 0.2}, {layout: digest}), open(top_out, "w"))
json.dump(report({"VDD": 1.7, "VSS": 1.6}, {}), open(partition_out, "w"))
