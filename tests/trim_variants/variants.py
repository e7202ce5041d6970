#!/usr/bin/env python3
"""Copy the RTL and change its trim rule into one of the variants below.

usage: variants.py RTL_DIR OUT_DIR NAME

Each variant is a set of text edits on the RTL of the tree. Every edit must
match exactly once, so a variant that no longer fits the RTL stops here
instead of building the design unchanged. The variants are the trim rules
compared for the loads load_sixty and load_single_sixty (run records
egress_sixty and rtl_fetch_ahead); none of them is the design. The
variants ahead_low_single* also change the egress scheduler's priority rule,
and no_fetch, fetch_credits_*, fetch_no_limit and fetch_second_late change
how it fetches ahead instead of the trim rule.
"""

import shutil
import sys
from pathlib import Path


def edit(path, old, new):
    text = path.read_text()
    count = text.count(old)
    if count != 1:
        sys.exit(f"variants: {path.name}: expected one match, found {count}: {old[:70]!r}")
    path.write_text(text.replace(old, new))


# The backlog without the descriptor cost, counted until each cell is read:
# a push adds the descriptor's cells on egress, each read request takes one.
def cells_in_service(rtl, cost=0, level=256):
    pkg = rtl / "era_pkg.sv"
    edit(pkg, "localparam int TOP_TRIM_BACKLOG = 256;", f"localparam int TOP_TRIM_BACKLOG = {level};")
    edit(pkg, "localparam int TOP_DESC_COST = 8;", f"localparam int TOP_DESC_COST = {cost};")
    top = rtl / "era_top.sv"
    edit(top, "                         - (backlog_pop ? 16'(backlog_remove) : 16'd0);",
         "                         - (backlog_pop ? 16'(TOP_DESC_COST) : 16'd0) - 16'(|rd_valid);")
    edit(top, """      assert (level_high != 7'd0 || level_low != 7'd0 || backlog_push_high || backlog_push_low || backlog_pop
              || backlog == 16'd0);
""", "")


# Only low descriptors carry the cost: the high queue goes first, so its
# descriptors wait behind high work alone, which the level bounds
def low_cost(rtl, cost, level=256):
    cells_in_service(rtl, cost=cost, level=level)
    top = rtl / "era_top.sv"
    edit(top, "    backlog_add_high <= backlog_of(push_data_high[DESC_BITS-1:0]);",
         "    backlog_add_high <= backlog_of(push_data_high[DESC_BITS-1:0]) - 10'(TOP_DESC_COST);")
    edit(top, "      backlog_pop <= pop_high || pop_low;", "      backlog_pop <= pop_low;")


# Trim also while either top queue holds this many descriptors
def descriptor_level(rtl, level):
    edit(rtl / "era_top.sv", "desc_trim <= {4{backlog >= 16'(TOP_TRIM_BACKLOG)}};",
         f"desc_trim <= {{4{{(backlog >= 16'(TOP_TRIM_BACKLOG)) || (level_high >= 7'd{level}) || (level_low >= 7'd{level})}}}};")


# One flag for each priority: the high flag from the backlog, the low flag
# from the backlog or the low queue's descriptors. Changes the slice's ports.
def priority_split(rtl, low_level=0, guard=0, own=56):
    top = rtl / "era_top.sv"
    edit(top, "  logic [3:0]           desc_trim;\n",
         "  logic [3:0]           desc_trim_high;\n  logic [3:0]           desc_trim_low;\n")
    for k in range(4):
        edit(top, f"    .desc_trim       (desc_trim[{k}]),",
             f"    .desc_trim_high  (desc_trim_high[{k}]),\n    .desc_trim_low   (desc_trim_low[{k}]),")
    edit(top, "      desc_trim <= 4'd0;\n", "      desc_trim_high <= 4'd0;\n      desc_trim_low <= 4'd0;\n")
    high = "backlog >= 16'(TOP_TRIM_BACKLOG)"
    low = f"(backlog >= 16'(TOP_TRIM_BACKLOG)) || (level_low >= 7'd{low_level})"
    if guard:
        # High packets are trimmed while low descriptors wait, since high
        # packets go first; each queue's own descriptors trim its packets
        high = f"(backlog >= 16'(TOP_TRIM_BACKLOG)) || (level_high >= 7'd{own}) || (level_low >= 7'd{guard})"
        low = f"(backlog >= 16'(TOP_TRIM_BACKLOG)) || (level_low >= 7'd{own})"
    edit(top, "      desc_trim <= {4{backlog >= 16'(TOP_TRIM_BACKLOG)}};",
         f"      desc_trim_high <= {{4{{{high}}}}};\n      desc_trim_low <= {{4{{{low}}}}};")
    slice_top = rtl / "era_slice.sv"
    edit(slice_top, "  input  logic                         desc_trim,\n",
         "  input  logic                         desc_trim_high,\n  input  logic                         desc_trim_low,\n")
    edit(slice_top, "  logic           trim_close;\n", "  logic           trim_close_high;\n  logic           trim_close_low;\n")
    edit(slice_top, "    .top_trim       (desc_trim),", "    .top_trim_high  (desc_trim_high),\n    .top_trim_low   (desc_trim_low),")
    edit(slice_top, "    .trim_close     (trim_close),",
         "    .trim_close_high(trim_close_high),\n    .trim_close_low (trim_close_low),")
    edit(slice_top, "    .trim_close        (trim_close),",
         "    .trim_close_high   (trim_close_high),\n    .trim_close_low    (trim_close_low),")
    ingress = rtl / "slice_ingress.sv"
    edit(ingress, "  input  logic         top_trim,\n", "  input  logic         top_trim_high,\n  input  logic         top_trim_low,\n")
    edit(ingress, "  output logic         trim_close,\n",
         "  output logic         trim_close_high,\n  output logic         trim_close_low,\n")
    edit(ingress, "  logic         backlog;\n", "  logic         backlog_high;\n  logic         backlog_low;\n")
    edit(ingress, "      backlog <= 1'b0;\n", "      backlog_high <= 1'b0;\n      backlog_low <= 1'b0;\n")
    edit(ingress, "      backlog <= top_trim;\n", "      backlog_high <= top_trim_high;\n      backlog_low <= top_trim_low;\n")
    edit(ingress, "      trim_close <= 1'b0;\n", "      trim_close_high <= 1'b0;\n      trim_close_low <= 1'b0;\n")
    edit(ingress, "      trim_close <= trim_enabled & backlog;\n",
         "      trim_close_high <= trim_enabled & backlog_high;\n      trim_close_low <= trim_enabled & backlog_low;\n")
    context = rtl / "slice_context.sv"
    edit(context, "  input  logic         trim_close,\n",
         "  input  logic         trim_close_high,\n  input  logic         trim_close_low,\n")
    edit(context, "(s3_last & trim_close)",
         "(s3_last & (class_priority[s3_class] ? trim_close_high : trim_close_low))")


# Trim a new packet at its header while free cells are below a level
def header_level(rtl, level):
    context = rtl / "slice_context.sv"
    edit(context, "  logic           below_watermark;\n", "  logic           below_watermark;\n  logic           below_header;\n")
    edit(context, "      below_watermark <= (free_cells < cell_watermark) | (free_contexts < context_watermark);",
         "      below_watermark <= (free_cells < cell_watermark) | (free_contexts < context_watermark);\n"
         f"      below_header <= (free_cells < 9'd{level});")
    edit(context, "    header_trim = s3_first & ~s3_last & (trimming | (~trusted & ~next_context_valid));",
         "    header_trim = s3_first & ~s3_last & (trimming | below_header | (~trusted & ~next_context_valid));")


# Trim a middle or last cell by the cell watermark only below half of it
def middle_half(rtl):
    context = rtl / "slice_context.sv"
    edit(context, "  logic           below_watermark;\n", "  logic           below_watermark;\n  logic           below_middle;\n")
    edit(context, "      below_watermark <= (free_cells < cell_watermark) | (free_contexts < context_watermark);",
         "      below_watermark <= (free_cells < cell_watermark) | (free_contexts < context_watermark);\n"
         "      below_middle <= (free_cells < (cell_watermark >> 1)) | (free_contexts < context_watermark);")
    edit(context, "    middle_trim = ~s3_first & trusted & (trimming | (s3_last & trim_close));",
         "    middle_trim = ~s3_first & trusted & ((trimming & ~below_watermark) | below_middle | (s3_last & trim_close));")


# Reset the cell watermark to another value
def cell_watermark(rtl, value):
    edit(rtl / "slice_config.sv", "      cell_watermark <= 9'd16;", f"      cell_watermark <= 9'd{value};")


# Not a trim rule: a one-cell low packet that waits may also be fetched
# ahead while high packets are queued, a second exception to strict
# priority beside the one-cell low filler
def low_single_ahead(rtl):
    edit(rtl / "top_egress_sched.sv",
         "&& (!waiting.first || (!hold && (waiting.high || !head_valid_high)));",
         "&& (!waiting.first || (!hold && (waiting.high || !head_valid_high || waiting_filler)));")


# Not trim rules: the credits that fetching ahead leaves to the active
# packet. FETCH_CREDITS of 1 lets cells fetched ahead hold every credit, so
# egress stops; "no_fetch" turns fetching ahead off, as before it was built.
def fetch_credits(rtl, value):
    edit(rtl / "era_pkg.sv", "localparam int FETCH_CREDITS = 2;", f"localparam int FETCH_CREDITS = {value};")
    if value < 2:
        fetch_no_limit(rtl)


def fetch_second_late(rtl, remaining=16):
    edit(rtl / "top_egress_sched.sv", "&& (credits >= 4'(FETCH_CREDITS))",
         f"&& ((credits >= 4'd3) || ((credits >= 4'(FETCH_CREDITS)) && (active.remaining < 8'd{remaining})))")


# Any number of cells fetched ahead may wait behind the active packet, as
# long as FETCH_CREDITS are held
def fetch_no_limit(rtl):
    edit(rtl / "top_egress_sched.sv", " && (ahead_count < 2'(FETCH_LIMIT))", "")


def no_fetch(rtl):
    edit(rtl / "top_egress_sched.sv", "  assign fetch_ahead = active.valid && !active.first",
         "  assign fetch_ahead = 1'b0 && active.valid && !active.first")


# Trace each descriptor the top takes and each spell in which egress has no
# packet at all, queued or in the scheduler (for reading, not judging)
def trace(rtl):
    top = rtl / "era_top.sv"
    text = top.read_text()
    monitor = """
  // Trace of the trim-rule comparison
  int trace_cycle = 0;
  int trace_idle = 0;
  descriptor_t trace_desc;
  always_comb trace_desc = push_high ? push_data_high[DESC_BITS-1:0] : push_data_low[DESC_BITS-1:0];
  always_ff @(posedge clk) begin
    if (top_rst_n) begin
      trace_cycle <= trace_cycle + 1;
      // One line a cycle; a second push in the same cycle shows in the queues
      if (push_high || push_low) begin
        $display("TRACE %0d push slice %0d %s %s cells %0d backlog %0d queues %0d %0d", trace_cycle,
                 push_high ? push_data_high[DESC_BITS+1:DESC_BITS] : push_data_low[DESC_BITS+1:DESC_BITS],
                 push_high ? "high" : "low",
                 trace_desc.single ? "single" : ((trace_desc.trimmed || trace_desc.timed_out) ? "trimmed" : "whole"),
                 cells_of_length(trace_desc.length), backlog, level_high, level_low);
      end
      if (!head_valid_high && !head_valid_low && !u_egress_sched.active.valid && !u_egress_sched.waiting.valid) begin
        trace_idle <= trace_idle + 1;
      end else if (trace_idle > 0) begin
        $display("TRACE %0d idle %0d cycles", trace_cycle, trace_idle);
        trace_idle <= 0;
      end
    end
  end

endmodule"""
    end = text.rstrip().rfind("endmodule")
    if end < 0:
        sys.exit("variants: era_top.sv: no endmodule")
    top.write_text(text[:end] + monitor.lstrip("\n") + "\n")


VARIANTS = {
    "release": lambda rtl: None,
    "cost_4": lambda rtl: cells_in_service(rtl, cost=4),
    "cells": lambda rtl: cells_in_service(rtl),
    "cells_384": lambda rtl: cells_in_service(rtl, level=384),
    "cells_desc_56": lambda rtl: (cells_in_service(rtl), descriptor_level(rtl, 56)),
    "cells_desc_56_384": lambda rtl: (cells_in_service(rtl, level=384), descriptor_level(rtl, 56)),
    "priority_split_40": lambda rtl: (cells_in_service(rtl), priority_split(rtl, 40)),
    "header_64": lambda rtl: (cells_in_service(rtl), descriptor_level(rtl, 56), header_level(rtl, 64)),
    "middle_half": lambda rtl: (cells_in_service(rtl, level=384), descriptor_level(rtl, 56), middle_half(rtl)),
    "cell_watermark_8": lambda rtl: (cells_in_service(rtl, level=384), descriptor_level(rtl, 56), cell_watermark(rtl, 8)),
    "guard_32": lambda rtl: (cells_in_service(rtl), priority_split(rtl, guard=32)),
    "guard_32_384": lambda rtl: (cells_in_service(rtl, level=384), priority_split(rtl, guard=32)),
    "guard_32_384_cw8": lambda rtl: (cells_in_service(rtl, level=384), priority_split(rtl, guard=32), cell_watermark(rtl, 8)),
    "guard_16_384_cw8": lambda rtl: (cells_in_service(rtl, level=384), priority_split(rtl, guard=16), cell_watermark(rtl, 8)),
    "cells_desc_48": lambda rtl: (cells_in_service(rtl), descriptor_level(rtl, 48)),
    "cells_desc_40": lambda rtl: (cells_in_service(rtl), descriptor_level(rtl, 40)),
    "cells_desc_48_384": lambda rtl: (cells_in_service(rtl, level=384), descriptor_level(rtl, 48)),
    "cells_desc_40_384": lambda rtl: (cells_in_service(rtl, level=384), descriptor_level(rtl, 40)),
    "cells_desc_32_384": lambda rtl: (cells_in_service(rtl, level=384), descriptor_level(rtl, 32)),
    "no_fetch": no_fetch,
    "fetch_credits_1": lambda rtl: fetch_credits(rtl, 1),
    "fetch_credits_3": lambda rtl: fetch_credits(rtl, 3),
    "fetch_second_late": fetch_second_late,
    "fetch_no_limit": fetch_no_limit,
    "ahead_low_single": low_single_ahead,
    "ahead_low_single_cells_desc_48": lambda rtl: (low_single_ahead(rtl), cells_in_service(rtl), descriptor_level(rtl, 48)),
    "ahead_low_single_guard_32": lambda rtl: (low_single_ahead(rtl), cells_in_service(rtl), priority_split(rtl, guard=32)),
    "ahead_low_single_guard_24": lambda rtl: (low_single_ahead(rtl), cells_in_service(rtl), priority_split(rtl, guard=24)),
    "ahead_low_single_guard_32_384": lambda rtl: (low_single_ahead(rtl), cells_in_service(rtl, level=384), priority_split(rtl, guard=32)),
    "low_cost_8": lambda rtl: low_cost(rtl, 8),
    "low_cost_8_384": lambda rtl: low_cost(rtl, 8, level=384),
    "low_cost_4_384": lambda rtl: low_cost(rtl, 4, level=384),
    "low_cost_8_384_cw8": lambda rtl: (low_cost(rtl, 8, level=384), cell_watermark(rtl, 8)),
}


def main():
    name = sys.argv[3] if len(sys.argv) == 4 else ""
    base = name.removesuffix("+trace")
    if len(sys.argv) != 4 or base not in VARIANTS:
        sys.exit(f"usage: variants.py RTL_DIR OUT_DIR NAME[+trace], NAME one of {' '.join(VARIANTS)}")
    source, out = Path(sys.argv[1]), Path(sys.argv[2])
    if out.exists():
        shutil.rmtree(out)
    shutil.copytree(source, out)
    VARIANTS[base](out)
    if name != base:
        trace(out)
    print(f"variants: {name} written to {out}")


if __name__ == "__main__":
    main()
