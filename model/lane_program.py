#!/usr/bin/env python3
"""Lane block program and scratch map generator."""

import argparse
import os
import sys

BANKS = 8
BANK_WORDS = 256
WORDS = BANKS * BANK_WORDS
WINDOW = 32
RING_WORDS = WINDOW
MAX_ORDER = 8
ADDRESS_BITS = 11


def components(momentum):
    return [(x, y, momentum - x - y) for x in range(momentum, -1, -1) for y in range(momentum - x, -1, -1)]


def size(momentum):
    return (momentum + 1) * (momentum + 2) // 2


def direction(power):
    for i in range(3):
        if power[i]:
            return i
    return None


def lowered(power, i, amount=1):
    result = list(power)
    result[i] -= amount
    return tuple(result)


def all_classes():
    return [(la, lb, lc, ld) for la in range(3) for lb in range(la + 1) for lc in range(3) for ld in range(lc + 1)]


def class_code(cls):
    la, lb, lc, ld = cls
    return la | lb << 2 | lc << 4 | ld << 6


def class_name(cls):
    letters = "spd"
    la, lb, lc, ld = cls
    return f"({letters[la]}{letters[lb]}|{letters[lc]}{letters[ld]})"


def block_sources(block):
    """Source blocks (f, m, e) of every chain in a block, in term order."""
    f, m, e = block
    if f > 0:
        sources = [(f - 1, m, e), (f - 1, m + 1, e)]
        if f >= 2:
            sources += [(f - 2, m, e), (f - 2, m + 1, e)]
        if e >= 1:
            sources.append((f - 1, m + 1, e - 1))
        return sources
    sources = [(0, m, e - 1), (0, m + 1, e - 1)]
    if e >= 2:
        sources += [(0, m, e - 2), (0, m + 1, e - 2)]
    return sources


def is_boys(block):
    return block[0] == 0 and block[2] == 0


def needed_blocks(cls):
    """Blocks of the needed-element closure; every block is needed whole."""
    la, lb, lc, ld = cls
    need = set()
    stack = [(f, 0, e) for e in range(la, la + lb + 1) for f in range(lc, lc + ld + 1)]
    while stack:
        block = stack.pop()
        if block in need:
            continue
        need.add(block)
        if not is_boys(block):
            stack.extend(block_sources(block))
    return need


def max_order(cls, f, e):
    la, lb, lc, ld = cls
    if f > 0:
        return lc + ld - f
    return lc + ld + la + lb - e


def block_order(cls):
    """Blocks with chains, e ascending, then m descending, then f ascending."""
    la, lb, lc, ld = cls
    need = needed_blocks(cls)
    order = []
    for e in range(la + lb + 1):
        for m in range(MAX_ORDER, -1, -1):
            for f in range(lc + ld + 1):
                block = (f, m, e)
                if block in need and not is_boys(block):
                    order.append(block)
    return order


def chain_terms(block):
    """Number of FMAs of each element of a block, in walk order (a outer, c inner)."""
    f, m, e = block
    terms = []
    for a in components(e):
        for c in components(f):
            if f > 0:
                i = direction(c)
                n = lowered(c, i)[i]
                count = 2 + (2 if n > 0 else 0) + (1 if a[i] > 0 else 0)
            else:
                i = direction(a)
                n = lowered(a, i)[i]
                count = 2 + (2 if n > 0 else 0)
            terms.append(count)
    return terms


def first_fit(free, length):
    for index, (start, end) in enumerate(free):
        if end - start >= length:
            return index, start
    return None, None


def release(free, start, length):
    free.append((start, start + length))
    free.sort()
    merged = []
    for low, high in free:
        if merged and merged[-1][1] == low:
            merged[-1] = (merged[-1][0], high)
        else:
            merged.append((low, high))
    free[:] = merged


def vrr_map(cls):
    """Allocate the VRR working set of one primitive at block granularity."""
    la, lb, lc, ld = cls
    sums = sum(size(e) for e in range(la, la + lb + 1)) * sum(size(f) for f in range(lc, lc + ld + 1))
    order = block_order(cls)

    # Number the chains in walk order
    first_seq = {}
    last_seq = {}
    seq = 0
    for block in order:
        first_seq[block] = seq
        seq += size(block[0]) * size(block[2])
        last_seq[block] = seq - 1
    chains = seq

    # Find the last chain that reads each block
    last_read = {}
    for block in order:
        for source in block_sources(block):
            if not is_boys(source):
                last_read[source] = max(last_read.get(source, -1), last_seq[block])

    # Targets that no chain reads go to the ring, which the accumulator drains
    ring = {block for block in order
            if block[1] == 0 and block[0] >= lc and block[2] >= la and block not in last_read}

    # Allocate first fit; a block frees WINDOW chains after its last reader
    low = sums
    high = WORDS - RING_WORDS
    free = [(low, high)]
    pending = []
    base = {}
    live = 0
    peak_live = 0
    peak_address = low
    for block in order:
        start_seq = first_seq[block]
        for item in sorted(pending):
            if item[0] <= start_seq:
                release(free, item[1], item[2])
                live -= item[2]
        pending = [item for item in pending if item[0] > start_seq]
        if block in ring:
            base[block] = high
            continue
        length = size(block[0]) * size(block[2])
        index, start = first_fit(free, length)
        if index is None:
            return None
        lo, hi = free[index]
        free[index] = (lo + length, hi)
        if free[index][0] == free[index][1]:
            free.pop(index)
        base[block] = start
        live += length
        peak_live = max(peak_live, live)
        peak_address = max(peak_address, start + length)
        pending.append((last_read.get(block, last_seq[block]) + WINDOW + 1, start, length))

    fmas = sum(sum(chain_terms(block)) for block in order)
    return {
        "order": order,
        "base": base,
        "ring": ring,
        "sums": sums,
        "live": peak_live,
        "top": peak_address,
        "chains": chains,
        "fmas": fmas,
        "used": peak_address + RING_WORDS,
    }


def hrr_map(cls):
    """Layout constants and peak words of the horizontal recurrence."""
    la, lb, lc, ld = cls
    bra_rows = sum(size(e) for e in range(la, la + lb + 1))
    columns = sum(size(f) for f in range(lc, lc + ld + 1))
    bra_final = size(la) * size(lb)
    sums = bra_rows * columns
    output_base = sums if lb == 1 else 0
    temp_base = max(bra_rows, bra_final) * columns if lb == 2 else 0
    temp_rows = sum(size(e) for e in range(la, la + lb)) * 3 if lb == 2 else 0
    ket_width = sum(size(f) for f in range(lc, lc + ld)) * 3 if ld == 2 else 0
    ket_base = output_base + columns
    peak = sums
    if lb == 1:
        peak = max(peak, output_base + bra_final * columns)
    if lb == 2:
        if ld == 0:
            temp_base = sums
            peak = max(peak, sums + temp_rows * columns)
        else:
            peak = max(peak, temp_base + 2 * temp_rows)
    if ld == 2:
        peak = max(peak, output_base + bra_final * columns, ket_base + bra_final * ket_width)
    return {
        "bra_rows": bra_rows,
        "columns": columns,
        "bra_final": bra_final,
        "output_base": output_base,
        "temp_base": temp_base,
        "temp_rows": temp_rows,
        "ket_base": ket_base,
        "ket_width": ket_width,
        "peak": peak,
    }


def emit(maps, path):
    lines = []
    lines.append("// Generated by model/lane_program.py; do not edit")
    lines.append("")
    lines.append("module eri_lane_program (")
    lines.append("  input  logic [7:0]  class_code,")
    lines.append("  input  logic [2:0]  f,")
    lines.append("  input  logic [3:0]  m,")
    lines.append("  input  logic [2:0]  e,")
    lines.append("  output logic        valid,")
    lines.append("  output logic        ring,")
    lines.append("  output logic [10:0] base,")
    lines.append("  output logic [10:0] output_base,")
    lines.append("  output logic [10:0] temp_base,")
    lines.append("  output logic [10:0] ket_base")
    lines.append(");")
    lines.append("")
    lines.append("  // Block bases")
    lines.append("  always_comb begin")
    lines.append("    valid = 1'b0;")
    lines.append("    ring = 1'b0;")
    lines.append("    base = 11'd0;")
    lines.append("    case ({class_code, f, m, e})")
    for cls, vrr, _ in maps:
        code = class_code(cls)
        for block in vrr["order"]:
            f, m, e = block
            key = code << 10 | f << 7 | m << 3 | e
            ring = 1 if block in vrr["ring"] else 0
            lines.append(f"      18'h{key:05x}: begin valid = 1'b1; ring = 1'b{ring}; base = 11'd{vrr['base'][block]}; end")
    lines.append("      default: begin valid = 1'b0; ring = 1'b0; base = 11'd0; end")
    lines.append("    endcase")
    lines.append("  end")
    lines.append("")
    lines.append("  // Horizontal recurrence layout")
    lines.append("  always_comb begin")
    lines.append("    case (class_code)")
    for cls, vrr, hrr in maps:
        lines.append(f"      8'h{class_code(cls):02x}: begin output_base = 11'd{hrr['output_base']}; "
                     f"temp_base = 11'd{hrr['temp_base']}; ket_base = 11'd{hrr['ket_base']}; end")
    lines.append("      default: begin output_base = 11'd0; temp_base = 11'd0; ket_base = 11'd0; end")
    lines.append("    endcase")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Lane block program and scratch map")
    parser.add_argument("--output", default=os.path.join(os.path.dirname(__file__), "..", "rtl", "eri_lane_program.sv"))
    parser.add_argument("--report", default=None, help="also write the scratch map table to this file")
    parser.add_argument("--words", type=int, default=WORDS, help="scratch words available (for testing the check)")
    args = parser.parse_args()

    rows = []
    maps = []
    failed = []
    for cls in all_classes():
        vrr = vrr_map(cls)
        hrr = hrr_map(cls)
        if vrr is None:
            failed.append(class_name(cls))
            rows.append((class_name(cls), "-", "-", "-", "-", "-", "no fit"))
            continue
        maps.append((cls, vrr, hrr))
        used = max(vrr["used"], hrr["peak"])
        ok = used <= args.words
        if not ok:
            failed.append(class_name(cls))
        rows.append((class_name(cls), str(vrr["sums"]), str(vrr["live"]), str(vrr["used"]),
                     str(hrr["peak"]), str(vrr["fmas"]), "fits" if ok else "NO FIT"))
        print(f"{class_name(cls)}: sums {vrr['sums']}, VRR live peak {vrr['live']}, "
              f"VRR words used {vrr['used']}, HRR words {hrr['peak']} of {args.words}", flush=True)

    header = ("Class", "Sums", "VRR live", "VRR used", "HRR used", "VRR FMAs", "Result")
    widths = [max(len(row[i]) for row in rows + [header]) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    table = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        table.append("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    table.append(rule)
    text = "\n".join(table)
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(f"Scratch words: {args.words} ({BANKS} banks of {BANK_WORDS}), ring {RING_WORDS}, "
                         f"reuse window {WINDOW} chains\n\n{text}\n")

    if failed:
        print("scratch map does not fit: " + ", ".join(failed), file=sys.stderr)
        return 1
    emit(maps, args.output)
    print(f"wrote {os.path.normpath(args.output)} ({sum(len(v['order']) for _, v, _ in maps)} blocks)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
