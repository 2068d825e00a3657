# ============================================================================
# break_scan_chain.py  Planted fault: chain links swapped or cut
# ============================================================================

import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import scan_shift  # noqa: E402

# "swap" gives the middle flops of chains 2 and 5 each other's scan input, so each
# chain's head runs on into the other's tail. "cut" leaves the scan input of the middle
# flop of chain 4 open.
fault, top, source, target = sys.argv[1:5]
kit, macros = scan_shift.model_files()
module = scan_shift.load_netlists([source], kit, macros)[top]
chains = [scan_shift.trace_chain(module, index, {}) for index in range(len(module.widths["scan_out"]))]
text = open(source).read()


def middle(index):
    chain = chains[index]
    if chain.error:
        sys.exit(f"Planted fault: chain {index} of {source} is broken already ({chain.error})")
    return chain.members[len(chain.members) // 2]


def scan_input(flop):
    """Span of the net inside the flop's .SI( ) in the text."""
    head = re.search(re.escape(flop) + r"\s+\(", text)
    pin = re.compile(r"\.SI\(([^()]*)\)").search(text, head.end())
    return pin.span(1)


def replace(spans):
    global text
    for (start, end), net in sorted(spans, reverse=True):
        text = text[:start] + net + text[end:]


if fault == "swap":
    first, second = middle(2), middle(5)
    first_span, second_span = scan_input(first), scan_input(second)
    first_net, second_net = text[slice(*first_span)], text[slice(*second_span)]
    replace([(first_span, second_net), (second_span, first_net)])
    print(f"Planted fault: {first} (chain 2) takes {second_net.strip()} and {second} (chain 5) takes {first_net.strip()}")
elif fault == "cut":
    flop = middle(4)
    span = scan_input(flop)
    print(f"Planted fault: scan input of {flop} (chain 4) cut from {text[slice(*span)].strip()}")
    replace([(span, "")])
else:
    sys.exit(f"Planted fault: no fault {fault}, only swap or cut")
open(target, "w").write(text)
