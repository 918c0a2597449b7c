import argparse
import re
import sys

# Each mutation is a list of edits (pattern, replacement and, where it is not
# one, the number of matches, None for any). A count that differs stops the
# run, so a change of the RTL text never leaves a copy unmutated.
MUTATIONS = {
    "none": [],

    # near_valid[1][0] read inverted at the register's output, its hold path included
    "near_valid_inverted": [
        (r"(logic \[1:0\]\[NEAR_SLOTS-1:0\]\s+near_valid;)",
         r"\1\n  logic [1:0][NEAR_SLOTS-1:0] near_valid_read;\n  assign near_valid_read = near_valid ^ 8'h10;"),
        (r"hit = near_valid\[r\]\[i\]", r"hit = near_valid_read[r][i]"),
        (r"near_hit = near_valid\[near_sel_ring\]\[near_slot\]", r"near_hit = near_valid_read[near_sel_ring][near_slot]"),
        (r"(near_valid\[r\]\[i\] <= 1'b1;\s*end)",
         r"\1 else begin\n            near_valid[r][i] <= near_valid_read[r][i];\n          end"),
    ],

    # near_tag[0][2] bit 2 read inverted at the register's output, its hold path included
    "near_tag_inverted": [
        (r"(logic \[1:0\]\[NEAR_SLOTS-1:0\]\[ROW_W-1:0\]\s+near_tag;.*)",
         r"\1\n  logic [1:0][NEAR_SLOTS-1:0][ROW_W-1:0] near_tag_read;\n  assign near_tag_read = near_tag ^ (64'd1 << 18);"),
        (r"\(near_tag\[r\]\[i\] ==", r"(near_tag_read[r][i] =="),
        (r"\(near_tag\[near_sel_ring\]\[near_slot\] ==", r"(near_tag_read[near_sel_ring][near_slot] =="),
        (r"(near_tag\[r\]\[i\] <= near_ret_row_q\[i\];\s*end)",
         r"\1 else begin\n          near_tag[r][i] <= near_tag_read[r][i];\n        end"),
    ],

    # the acknowledge toggles in STATE_DATA as in the respond state
    "ack_in_data": [
        (r"(STATE_DATA: begin\s*\n\s*state <= STATE_RESPOND;)", r"\1\n          ack_toggle <= last_req;"),
    ],

    # hold[2] inverted on the path that keeps a zero count
    "hold_bit_inverted": [
        (r"(hold <= hold - 1'b1;\s*end)", r"\1 else begin\n      hold <= hold ^ HOLD_W'(4);\n    end"),
    ],

    # every cell choice of the gate wrapper takes the inverted pin
    "scan_pin_inverted": [
        (r"\.SE\s*\(test_en\)", r".SE   (!test_en)", None),
    ],

    "close_single_stuck": [
        (r"close_in_row = !close_single;", r"close_in_row = !1'b0;"),
    ],

    "close_in_row_inverted": [
        (r"close_in_row = !close_single;", r"close_in_row = close_single;"),
    ],

    "take_inverted": [
        (r"end else if \(ring_busy && \(ack_sync != ack_seen\)\) begin",
         r"end else if (ring_busy && !(ack_sync != ack_seen)) begin"),
    ],

    "take_busy_inverted": [
        (r"end else if \(ring_busy && \(ack_sync != ack_seen\)\) begin",
         r"end else if (!ring_busy && (ack_sync != ack_seen)) begin"),
    ],
}


def apply(text, pattern, replacement, expected=1):
    found = len(re.findall(pattern, text))
    if (found == 0) or (expected is not None and found != expected):
        raise ValueError(f"'{pattern}' matches {found} times, {expected} expected")
    return re.sub(pattern, replacement, text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--mutation", required=True, choices=sorted(MUTATIONS))
    parser.add_argument("--module", required=True, help="module to rename")
    parser.add_argument("--suffix", default="_dut")
    parser.add_argument("source")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.source) as handle:
        text = handle.read()
    try:
        text = apply(text, rf"\bmodule {args.module}\b", f"module {args.module}{args.suffix}")
        for edit in MUTATIONS[args.mutation]:
            text = apply(text, *edit)
    except ValueError as error:
        print(f"{args.source}: {error}", file=sys.stderr)
        return 1
    with open(args.output, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
