#!/usr/bin/env python3
import json
import os
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BUILD = os.path.join(ROOT, 'build', 'mutant_proofs')
STD_LIB = os.path.join(os.environ.get('FLOW_HOME', '/opt/orfs/flow'),
                       'platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib')
SRAM_MODEL = 'scripts/sram_model.sv'


def design_files(level):
    with open(os.path.join(ROOT, 'designs', level + '.json')) as handle:
        return json.load(handle)['files']


SECTOR = design_files('sector')
SECTOR_RESETS = 'rst_core_n: 0, rst_hit_n: 0, rst_bx_n: 0'
SECTOR_CONSTANTS = 'scan_en: 0, scan_mode: 0'

# Wrapper of the bunch counter and one filing lane, as the top connects them, with LATE_WINDOW
# held at a parameter. The old numbering reaches nothing else.
NUMBERING_UNIT = '''// Bunch counter and one filing lane with a fixed late window.
module numbering_unit #(
    parameter logic [3:0] WINDOW = 4'd0
) (
    input  logic         clk_main,
    input  logic         rst_core_n,
    input  logic         clk_bx,
    input  logic         rst_bx_n,
    input  logic         bx_edge_next,
    input  logic         bcr_pending,
    input  logic         in_valid,
    input  logic [10:0]  in_strip,
    input  logic [9:0]   in_stamp,
    input  logic [4:0]   in_fine,
    input  logic [1:0]   next_bunch,
    input  logic [3:0]   in_targets,
    output logic [4:0]   internal_index,
    output logic [9:0]   external_number,
    output logic         numbering_wrapped,
    output logic [3:0]   bx_number,
    output logic         out_valid,
    output logic [10:0]  out_strip,
    output logic [3:0]   out_bin,
    output logic [4:0]   out_fine,
    output logic [3:0]   out_targets,
    output logic         out_of_window_event
);

    logic [1:0] in_bunch;

    always_ff @(posedge clk_main) in_bunch <= next_bunch;

    logic [9:0]   old_number;
    logic         old_kept;
    logic [319:0] bin_records;   // the records take no part in the old numbering

    bunch_counter u_bunch_counter (
        .clk_main          (clk_main),
        .rst_core_n        (rst_core_n),
        .clk_bx            (clk_bx),
        .rst_bx_n          (rst_bx_n),
        .bx_edge_next      (bx_edge_next),
        .bcr_pending       (bcr_pending),
        .late_window       (WINDOW),
        .internal_index    (internal_index),
        .external_number   (external_number),
        .old_number        (old_number),
        .old_kept          (old_kept),
        .numbering_wrapped (numbering_wrapped),
        .bx_number         (bx_number),
        .bin_records       (bin_records)
    );

    hit_filing u_hit_filing (
        .clk                 (clk_main),
        .rst_n               (rst_core_n),
        .in_valid            (in_valid),
        .in_strip            (in_strip),
        .in_stamp            (in_stamp),
        .in_fine             (in_fine),
        .in_bunch            (in_bunch),
        .next_bunch          (next_bunch),
        .in_targets          (in_targets),
        .internal_bin        (internal_index[3:0]),
        .external_number     (external_number),
        .old_number          (old_number),
        .old_kept            (old_kept),
        .numbering_wrapped   (numbering_wrapped),
        .late_window         (WINDOW),
        .out_valid           (out_valid),
        .out_strip           (out_strip),
        .out_bin             (out_bin),
        .out_fine            (out_fine),
        .out_targets         (out_targets),
        .out_of_window_event (out_of_window_event)
    );

endmodule
'''


# The design's bunch counter and a mutated copy, named bunch_counter_mutant, each with a filing lane
# as the top connects them. The old numbering's flag reaches nothing but the three lanes, and a lane
# with free inputs stands for each of them. Clocks, resets, bx_edge_next and bcr_pending are free,
# and the late window is any value in a range, held for the whole run.
NUMBERING_MITER = '''// Design and mutated copy of the bunch counter, each with a filing lane, and the invariant.
module numbering_miter #(
    parameter logic [3:0] LOWEST = 4'd0,
    parameter logic [3:0] HIGHEST = 4'd5
) (
    input  logic         clk_main,
    input  logic         rst_core_n,
    input  logic         clk_bx,
    input  logic         rst_bx_n,
    input  logic         rst_filing_n,
    input  logic         bx_edge_next,
    input  logic         bcr_pending,
    input  logic         in_valid,
    input  logic [10:0]  in_strip,
    input  logic [9:0]   in_stamp,
    input  logic [4:0]   in_fine,
    input  logic [1:0]   next_bunch,
    input  logic [3:0]   in_targets,
    output logic         same_state,
    output logic         same_outputs,
    output logic         holds
);

    logic [1:0] in_bunch;

    always_ff @(posedge clk_main) in_bunch <= next_bunch;

    logic [3:0]   window_state;
    logic [3:0]   window;
    logic [26:0]  gold_out;
    logic [26:0]  gate_out;
    logic [10:0]  old_sum;
    logic         left_shifted;
    logic         left_tracks_number;
    logic         copies_agree;
    logic         window_copied;

    // LATE WINDOW
    // Any value from LOWEST to HIGHEST, held for the whole run.
    always_ff @(posedge clk_main) window_state <= window_state;

    assign window = (window_state < LOWEST) ? LOWEST : (window_state > HIGHEST) ? HIGHEST : window_state;

    // DESIGN
    logic [4:0]   gold_index;
    logic [9:0]   gold_external;
    logic [9:0]   gold_old;
    logic         gold_kept;
    logic         gold_wrapped;
    logic [3:0]   gold_bx;
    logic [319:0] gold_records;

    bunch_counter u_gold_counter (
        .clk_main          (clk_main),
        .rst_core_n        (rst_core_n),
        .clk_bx            (clk_bx),
        .rst_bx_n          (rst_bx_n),
        .bx_edge_next      (bx_edge_next),
        .bcr_pending       (bcr_pending),
        .late_window       (window),
        .internal_index    (gold_index),
        .external_number   (gold_external),
        .old_number        (gold_old),
        .old_kept          (gold_kept),
        .numbering_wrapped (gold_wrapped),
        .bx_number         (gold_bx),
        .bin_records       (gold_records)
    );

    hit_filing u_gold_filing (
        .clk                 (clk_main),
        .rst_n               (rst_filing_n),
        .in_valid            (in_valid),
        .in_strip            (in_strip),
        .in_stamp            (in_stamp),
        .in_fine             (in_fine),
        .in_bunch            (in_bunch),
        .next_bunch          (next_bunch),
        .in_targets          (in_targets),
        .internal_bin        (gold_index[3:0]),
        .external_number     (gold_external),
        .old_number          (gold_old),
        .old_kept            (gold_kept),
        .numbering_wrapped   (gold_wrapped),
        .late_window         (window),
        .out_valid           (gold_out[0]),
        .out_strip           (gold_out[11:1]),
        .out_bin             (gold_out[15:12]),
        .out_fine            (gold_out[20:16]),
        .out_targets         (gold_out[24:21]),
        .out_of_window_event (gold_out[25])
    );

    // MUTATED COPY
    logic [4:0]   gate_index;
    logic [9:0]   gate_external;
    logic [9:0]   gate_old;
    logic         gate_kept;
    logic         gate_wrapped;
    logic [3:0]   gate_bx;
    logic [319:0] gate_records;

    bunch_counter_mutant u_gate_counter (
        .clk_main          (clk_main),
        .rst_core_n        (rst_core_n),
        .clk_bx            (clk_bx),
        .rst_bx_n          (rst_bx_n),
        .bx_edge_next      (bx_edge_next),
        .bcr_pending       (bcr_pending),
        .late_window       (window),
        .internal_index    (gate_index),
        .external_number   (gate_external),
        .old_number        (gate_old),
        .old_kept          (gate_kept),
        .numbering_wrapped (gate_wrapped),
        .bx_number         (gate_bx),
        .bin_records       (gate_records)
    );

    hit_filing u_gate_filing (
        .clk                 (clk_main),
        .rst_n               (rst_filing_n),
        .in_valid            (in_valid),
        .in_strip            (in_strip),
        .in_stamp            (in_stamp),
        .in_fine             (in_fine),
        .in_bunch            (in_bunch),
        .next_bunch          (next_bunch),
        .in_targets          (in_targets),
        .internal_bin        (gate_index[3:0]),
        .external_number     (gate_external),
        .old_number          (gate_old),
        .old_kept            (gate_kept),
        .numbering_wrapped   (gate_wrapped),
        .late_window         (window),
        .out_valid           (gate_out[0]),
        .out_strip           (gate_out[11:1]),
        .out_bin             (gate_out[15:12]),
        .out_fine            (gate_out[20:16]),
        .out_targets         (gate_out[24:21]),
        .out_of_window_event (gate_out[25])
    );

    assign gold_out[26] = 1'b0;
    assign gate_out[26] = 1'b0;

    // The rest of the top reads these counter outputs too; the old numbering's flag goes only to the lanes.
    assign same_outputs = (gold_out == gate_out)
                          && ({gold_index, gold_external, gold_old, gold_wrapped, gold_bx, gold_records}
                              == {gate_index, gate_external, gate_old, gate_wrapped, gate_bx, gate_records});

    // REGISTER PAIRS
    // Every register but the count of kept bunches and the lanes' copies of its flag.
    assign same_state =
        {u_gold_counter.bcr_waited, gold_index, gold_external, gold_bx, gold_old, gold_wrapped, gold_records,
         u_gold_filing.local_bin, u_gold_filing.local_numbers[21:2], u_gold_filing.local_numbers[0],
         u_gold_filing.previous_numbers[21:2], u_gold_filing.previous_numbers[0],
         u_gold_filing.earlier_numbers[21:2], u_gold_filing.earlier_numbers[0],
         u_gold_filing.age_valid, u_gold_filing.age_strip, u_gold_filing.age_fine, u_gold_filing.age_targets,
         u_gold_filing.bunches_back, u_gold_filing.presented[21:2], u_gold_filing.presented[0],
         u_gold_filing.age, u_gold_filing.old_age, u_gold_filing.bin_new, u_gold_filing.bin_old,
         u_gold_filing.age_external,
         u_gold_filing.age_wrapped, u_gold_filing.age_window, gold_out}
        ==
        {u_gate_counter.bcr_waited, gate_index, gate_external, gate_bx, gate_old, gate_wrapped, gate_records,
         u_gate_filing.local_bin, u_gate_filing.local_numbers[21:2], u_gate_filing.local_numbers[0],
         u_gate_filing.previous_numbers[21:2], u_gate_filing.previous_numbers[0],
         u_gate_filing.earlier_numbers[21:2], u_gate_filing.earlier_numbers[0],
         u_gate_filing.age_valid, u_gate_filing.age_strip, u_gate_filing.age_fine, u_gate_filing.age_targets,
         u_gate_filing.bunches_back, u_gate_filing.presented[21:2], u_gate_filing.presented[0],
         u_gate_filing.age, u_gate_filing.old_age, u_gate_filing.bin_new, u_gate_filing.bin_old,
         u_gate_filing.age_external,
         u_gate_filing.age_wrapped, u_gate_filing.age_window, gate_out};

    // OLD NUMBERING
    // The copy keeps one bunch less, and in every kept bunch the external number plus the bunches
    // left is the window plus 1 or 2, so the bunch that only the design keeps has E >= W.
    assign left_shifted = u_gate_counter.old_left
                          == ((u_gold_counter.old_left == 4'd0) ? 4'd0 : u_gold_counter.old_left - 4'd1);

    assign old_sum = 11'(gold_external) + 11'(u_gold_counter.old_left);

    assign left_tracks_number = (u_gold_counter.old_left == 4'd0)
                                || (old_sum == 11'(window) + 11'd1) || (old_sum == 11'(window) + 11'd2);

    // The lanes' flags differ only when taken with an external number of at least W, in each of
    // the three bunches that a lane keeps, and the window copy is W or its reset value 0.
    assign copies_agree = ((u_gold_filing.local_numbers[1] == u_gate_filing.local_numbers[1])
                           || (u_gold_filing.local_numbers[21:12] >= 10'(window)))
                          && ((u_gold_filing.previous_numbers[1] == u_gate_filing.previous_numbers[1])
                              || (u_gold_filing.previous_numbers[21:12] >= 10'(window)))
                          && ((u_gold_filing.earlier_numbers[1] == u_gate_filing.earlier_numbers[1])
                              || (u_gold_filing.earlier_numbers[21:12] >= 10'(window)))
                          && ((u_gold_filing.age_old_kept == u_gate_filing.age_old_kept)
                              || (u_gold_filing.age_external >= 10'(window)));

    assign window_copied = (u_gold_filing.age_window == window) || (u_gold_filing.age_window == 4'd0);

    assign holds = same_outputs && same_state && left_shifted && left_tracks_number && copies_agree
                   && window_copied;

endmodule
'''


# The design's stereo bucket writer and a mutated copy, named bucket_writer_mutant, whose array is
# sram_256x64_mutant. The cache reads the v writer's read register only three edges after an
# accepted v read (pair_scheduler: cache_v_write is v_read through the v plane's pipe_valid, and
# v_read needs the v writer's read slot), so read_data must agree only there.
WRITE_THROUGH_MITER = '''// The design's v writer and a copy with the macro's read enable held at 1, with a functional SRAM model.
module write_through_miter #(
    parameter int TAKE = 3,                  // edges from an accepted read to the cache's sample
    parameter bit INVARIANT = 1'b1
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [1:0]  frame,
    input  logic [27:0] head,
    input  logic        empty,
    input  logic        backlog,
    input  logic [3:0]  urgent_bin,
    input  logic [3:0]  planned_bin,
    input  logic [15:0] old_bins,
    input  logic        queued,
    input  logic [3:0]  queued_bin,
    input  logic        clear,
    input  logic [3:0]  clear_bin,
    input  logic        read_wanted,
    input  logic        read_request,
    input  logic [7:0]  read_address
);

    logic [63:0]  gold_data;
    logic [63:0]  gate_data;
    logic [538:0] gold_out;
    logic [538:0] gate_out;
    logic [TAKE-1:0] accepted;
    logic [7:0]      accepted_address [TAKE];
    logic [7:0]      probe;
    logic            started = 1'b0;

    bucket_writer #(.STEREO(1'b1)) u_gold (
        .clk, .rst_n, .frame, .head, .empty, .backlog, .urgent_bin, .planned_bin, .old_bins, .queued, .queued_bin,
        .clear, .clear_bin, .read_wanted, .read_request, .read_address,
        .pop (gold_out[0]), .read_slot (gold_out[1]), .read_fill (gold_out[4:2]), .nonzero (gold_out[260:5]),
        .early (gold_out[516:261]), .late (), .bin_pending (gold_out[532:517]), .written (gold_out[533]),
        .written_bin (gold_out[537:534]), .bucket_full (gold_out[538]), .read_data (gold_data)
    );

    bucket_writer_mutant #(.STEREO(1'b1)) u_gate (
        .clk, .rst_n, .frame, .head, .empty, .backlog, .urgent_bin, .planned_bin, .old_bins, .queued, .queued_bin,
        .clear, .clear_bin, .read_wanted, .read_request, .read_address,
        .pop (gate_out[0]), .read_slot (gate_out[1]), .read_fill (gate_out[4:2]), .nonzero (gate_out[260:5]),
        .early (gate_out[516:261]), .late (), .bin_pending (gate_out[532:517]), .written (gate_out[533]),
        .written_bin (gate_out[537:534]), .bucket_full (gate_out[538]), .read_data (gate_data)
    );

    // READS TAKEN BY THE CACHE
    // An accepted read is a read request in a slot that the writer leaves to the search. The
    // address held in probe is free and never changes, so it stands for every address.
    always_ff @(posedge clk) begin
        started <= 1'b1;
        probe <= probe;
        accepted_address[0] <= read_address;
        for (int stage = 1; stage < TAKE; stage++) accepted_address[stage] <= accepted_address[stage - 1];
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) accepted <= '0;
        else accepted <= {accepted, read_request && gold_out[1]};
    end

    // Both copies start in reset with the same memory contents, since the chip has one array.
    always_comb begin
        if (!started) assume (!rst_n && (u_gold.u_array.u_ram.words[probe] == u_gate.u_array.u_ram.words[probe]));
        assert (gold_out == gate_out);
        assert (!(accepted[TAKE - 1] && (accepted_address[TAKE - 1] == probe)) || (gold_data == gate_data));
    end

    // INVARIANT
    // Register pairs equal apart from the macro's output register and the read register, and those
    // equal on the way from an accepted read of the probed word.
    if (INVARIANT) begin : g_invariant
        always_comb begin
            assert (u_gold.u_array.u_ram.words[probe] == u_gate.u_array.u_ram.words[probe]);
            assert ({u_gold.stage_valid, u_gold.stage_strip, u_gold.stage_bin, u_gold.stage_fine, u_gold.stage_position,
                     u_gold.stage_last, u_gold.g_stereo.cursor, u_gold.g_stereo.cursor_active, u_gold.request_enable,
                     u_gold.request_write, u_gold.request_address, u_gold.request_hit, u_gold.request_slot}
                    == {u_gate.stage_valid, u_gate.stage_strip, u_gate.stage_bin, u_gate.stage_fine, u_gate.stage_position,
                        u_gate.stage_last, u_gate.g_stereo.cursor, u_gate.g_stereo.cursor_active, u_gate.request_enable,
                        u_gate.request_write, u_gate.request_address, u_gate.request_hit, u_gate.request_slot});
            assert (u_gold.fill == u_gate.fill);
            assert (u_gold.pending == u_gate.pending);
            assert (!accepted[0] || (u_gold.request_enable && !u_gold.request_write
                                     && (u_gold.request_address == accepted_address[0])));
            assert (!(accepted[1] && (accepted_address[1] == probe)) || (u_gold.u_array.macro_data == u_gate.u_array.macro_data));
        end
    end

endmodule
'''


# Functional models of the two kit cells that the clock root instantiates, for the bounded check,
# whose reader takes no Liberty cells.
CLOCK_CELLS = '''// Clock gate and multiplexer cells as functions, for the open-tool checks.
module sg13g2_slgcp_1 (input logic GATE, input logic SCE, input logic CLK, output logic GCLK);
    logic enable;

    always_latch begin
        if (!CLK) enable <= GATE | SCE;
    end

    assign GCLK = CLK & enable;
endmodule

module sg13g2_mux2_1 (input logic A0, input logic A1, input logic S, output logic X);
    assign X = S ? A1 : A0;
endmodule
'''


# The design's clock root and a mutated copy side by side for induction from reset. The copy is
# named clock_root_mutant. Both start in the same state, apart from the copy's hit_released, so every
# register pair must stay equal; the other terms hold only in the design's reachable states and are
# needed because induction starts from any state that satisfies the conjunction.
CLOCK_ROOT_MITER = '''// Design and mutated copy of the clock root, with the invariant that closes the induction.
module clock_root_miter (
    input  logic clk_core,
    input  logic rst_n,
    input  logic clk_ring,
    input  logic ring_rst_n,
    input  logic bx_bcr,
    input  logic scan_mode,
    output logic same_state,
    output logic same_outputs,
    output logic holds
);

    logic [9:0] gold_out;
    logic [9:0] gate_out;
    logic       stages_ordered;
    logic       hit_sync_follows;
    logic       hit_gate_open;
    logic       released_same;

    clock_root u_gold (
        .clk_core      (clk_core),
        .rst_n         (rst_n),
        .clk_ring      (clk_ring),
        .ring_rst_n    (ring_rst_n),
        .bx_bcr        (bx_bcr),
        .scan_mode     (scan_mode),
        .clk_main      (gold_out[0]),
        .clk_hit       (gold_out[1]),
        .clk_bx        (gold_out[2]),
        .clk_ring_node (gold_out[3]),
        .rst_core_n    (gold_out[4]),
        .rst_hit_n     (gold_out[5]),
        .rst_bx_n      (gold_out[6]),
        .rst_ring_n    (gold_out[7]),
        .hit_edge_next (gold_out[8]),
        .bcr_pending   (gold_out[9])
    );

    clock_root_mutant u_gate (
        .clk_core      (clk_core),
        .rst_n         (rst_n),
        .clk_ring      (clk_ring),
        .ring_rst_n    (ring_rst_n),
        .bx_bcr        (bx_bcr),
        .scan_mode     (scan_mode),
        .clk_main      (gate_out[0]),
        .clk_hit       (gate_out[1]),
        .clk_bx        (gate_out[2]),
        .clk_ring_node (gate_out[3]),
        .rst_core_n    (gate_out[4]),
        .rst_hit_n     (gate_out[5]),
        .rst_bx_n      (gate_out[6]),
        .rst_ring_n    (gate_out[7]),
        .hit_edge_next (gate_out[8]),
        .bcr_pending   (gate_out[9])
    );

    assign same_outputs = gold_out == gate_out;

    // REGISTER PAIRS
    // The gate latches are listed because the gated clocks are outputs; hit_released is left out.
    assign same_state =
        {u_gold.bcr_sample, u_gold.bcr_previous, u_gold.phase, u_gold.bx_since, u_gold.bx_edge_next,
         u_gold.hit_edge_next, u_gold.aligned, u_gold.bcr_pending,
         u_gold.u_core_reset.first_stage, u_gold.u_core_reset.rst_sync_n,
         u_gold.u_bx_reset.first_stage, u_gold.u_bx_reset.rst_sync_n, u_gold.bx_released,
         u_gold.u_ring_reset.first_stage, u_gold.u_ring_reset.rst_sync_n,
         u_gold.u_core_gate.u_cell.enable, u_gold.u_hit_gate.u_cell.enable, u_gold.u_bx_gate.u_cell.enable}
        ==
        {u_gate.bcr_sample, u_gate.bcr_previous, u_gate.phase, u_gate.bx_since, u_gate.bx_edge_next,
         u_gate.hit_edge_next, u_gate.aligned, u_gate.bcr_pending,
         u_gate.u_core_reset.first_stage, u_gate.u_core_reset.rst_sync_n,
         u_gate.u_bx_reset.first_stage, u_gate.u_bx_reset.rst_sync_n, u_gate.bx_released,
         u_gate.u_ring_reset.first_stage, u_gate.u_ring_reset.rst_sync_n,
         u_gate.u_core_gate.u_cell.enable, u_gate.u_hit_gate.u_cell.enable, u_gate.u_bx_gate.u_cell.enable};

    // REACHABLE STATES OF THE DESIGN
    // A synchronizer's output never rises before its first stage.
    assign stages_ordered = (!u_gold.u_core_reset.rst_sync_n || u_gold.u_core_reset.first_stage)
                            && (!u_gold.u_hit_reset.rst_sync_n || u_gold.u_hit_reset.first_stage)
                            && (!u_gold.u_bx_reset.rst_sync_n || u_gold.u_bx_reset.first_stage)
                            && (!u_gold.u_ring_reset.rst_sync_n || u_gold.u_ring_reset.first_stage);

    // While rst_core_n is low the hit gate is open, so every clk_main edge is also a clk_hit edge
    // and the hit synchronizer moves with the core one.
    assign hit_sync_follows = (u_gold.u_hit_reset.first_stage == u_gold.u_core_reset.first_stage)
                              && (u_gold.hit_sync_n == u_gold.rst_core_n);

    // Once the core synchronizer's first stage is set, the hit gate's latch holds a 1 until
    // rst_core_n rises, so the copy's hit_released takes aligned (still 0) on that same edge.
    assign hit_gate_open = u_gold.rst_core_n || !u_gold.u_core_reset.first_stage || u_gold.u_hit_gate.u_cell.enable;

    assign released_same = !u_gold.rst_core_n || (u_gold.hit_released == u_gate.hit_released);

    assign holds = same_outputs && same_state && stages_ordered && hit_sync_follows && hit_gate_open
                   && released_same;

endmodule
'''


def clock_root_mutant(edits):
    return [('rtl/clock_root.sv', 'clock_root_mutant.sv',
             [('module clock_root (', 'module clock_root_mutant (')] + edits)]


# One plane's lane from time correction through filing to its dispatch bus, as the top connects
# them. Every reader of the corrected and filed fine times is inside, and the fine bits of the bus
# words, which only the sectors read, are cut.
FINE_LANE = '''// One plane's lane with the fine bits of its bus words cut.
module fine_lane (
    input  logic         clk_main,
    input  logic         clk_hit,
    input  logic         rst_core_n,
    input  logic         rst_hit_n,
    input  logic         hit_edge_next,
    input  logic         hit_valid,
    input  logic [31:0]  hit_word,
    input  logic [1:0]   hit_bunch,
    input  logic [383:0] walk_table,
    input  logic         access_valid,
    input  logic         access_write,
    input  logic [10:0]  access_strip,
    input  logic [5:0]   access_data,
    input  logic         clear_active,
    input  logic [7:0]   clear_address,
    input  logic [47:0]  table_read_data,
    input  logic [3:0]   targets,
    input  logic [3:0]   internal_bin,
    input  logic [9:0]   external_number,
    input  logic [9:0]   old_number,
    input  logic         old_kept,
    input  logic         numbering_wrapped,
    input  logic [3:0]   late_window,
    output logic         access_done,
    output logic [5:0]   access_read_data,
    output logic         table_enable,
    output logic         table_write,
    output logic [7:0]   table_address,
    output logic [47:0]  table_write_data,
    output logic [47:0]  table_write_mask,
    output logic [10:0]  corrected_strip,
    output logic         masked_event,
    output logic         table_drop_event,
    output logic         out_of_window_event,
    output logic [39:0]  bus_cut,
    output logic [7:0]   bus_valid
);

    logic        corrected_valid;
    logic [9:0]  corrected_stamp;
    logic [4:0]  corrected_fine;
    logic [1:0]  corrected_bunch;
    logic [1:0]  corrected_next_bunch;
    logic        filed_valid;
    logic [10:0] filed_strip;
    logic [3:0]  filed_bin;
    logic [4:0]  filed_fine;
    logic [3:0]  filed_targets;
    logic [39:0] bus_data;

    time_correction u_time_correction (
        .clk              (clk_main),
        .rst_n            (rst_core_n),
        .hit_valid        (hit_valid),
        .hit_word         (hit_word),
        .hit_bunch        (hit_bunch),
        .walk_table       (walk_table),
        .access_valid     (access_valid),
        .access_write     (access_write),
        .access_strip     (access_strip),
        .access_data      (access_data),
        .clear_active     (clear_active),
        .clear_address    (clear_address),
        .access_done      (access_done),
        .access_read_data (access_read_data),
        .table_enable     (table_enable),
        .table_write      (table_write),
        .table_address    (table_address),
        .table_write_data (table_write_data),
        .table_write_mask (table_write_mask),
        .table_read_data  (table_read_data),
        .out_valid        (corrected_valid),
        .out_strip        (corrected_strip),
        .out_stamp        (corrected_stamp),
        .out_fine         (corrected_fine),
        .out_bunch        (corrected_bunch),
        .next_bunch       (corrected_next_bunch),
        .masked_event     (masked_event),
        .table_drop_event (table_drop_event)
    );

    hit_filing u_hit_filing (
        .clk                 (clk_main),
        .rst_n               (rst_core_n),
        .in_valid            (corrected_valid),
        .in_strip            (corrected_strip),
        .in_stamp            (corrected_stamp),
        .in_fine             (corrected_fine),
        .in_bunch            (corrected_bunch),
        .next_bunch          (corrected_next_bunch),
        .in_targets          (targets),
        .internal_bin        (internal_bin),
        .external_number     (external_number),
        .old_number          (old_number),
        .old_kept            (old_kept),
        .numbering_wrapped   (numbering_wrapped),
        .late_window         (late_window),
        .out_valid           (filed_valid),
        .out_strip           (filed_strip),
        .out_bin             (filed_bin),
        .out_fine            (filed_fine),
        .out_targets         (filed_targets),
        .out_of_window_event (out_of_window_event)
    );

    dispatch_bus u_dispatch_bus (
        .clk_main      (clk_main),
        .rst_core_n    (rst_core_n),
        .hit_edge_next (hit_edge_next),
        .in_valid      (filed_valid),
        .in_strip      (filed_strip),
        .in_bin        (filed_bin),
        .in_fine       (filed_fine),
        .in_targets    (filed_targets),
        .bus_data      (bus_data),
        .bus_valid     (bus_valid)
    );

    assign bus_cut = bus_data & 40'hFFFE0_FFFE0;

endmodule
'''


def numbering_proof(window):
    return {
        'mutant': 'top 17 (16 in the fourth pass), rtl/bunch_counter.sv:63, late_window + 4\'d1 with bit 0 of the constant inverted',
        'top': 'numbering_unit',
        'files': ['rtl/bunch_counter.sv', 'rtl/hit_filing.sv', '@numbering_unit.sv'],
        'generated': {'numbering_unit.sv': NUMBERING_UNIT},
        'params': 'WINDOW=%d' % window,
        'clocks': 'clk_main clk_bx',
        'resets': 'rst_core_n: 0, rst_bx_n: 0',
        'edits': [('rtl/bunch_counter.sv', "old_left <= late_window + 4'd1;", "old_left <= late_window + 4'd0;")],
        'bounded': {'depth': 40, 'resets': ['rst_core_n', 'rst_bx_n']},
        'expect': 'equal',
    }


def numbering_induction(lowest, highest, expect):
    return {
        'mutant': "top 17 (16 in the fourth pass), rtl/bunch_counter.sv:63, late_window + 4'd1 with bit 0 "
                  "of the constant inverted; LATE_WINDOW any value from %d to %d" % (lowest, highest),
        'top': 'numbering_miter',
        'params': 'LOWEST=%d,HIGHEST=%d' % (lowest, highest),
        'files': ['rtl/bunch_counter.sv', 'rtl/hit_filing.sv', '@numbering_miter.sv'],
        'generated': {'numbering_miter.sv': NUMBERING_MITER},
        'derived': [('rtl/bunch_counter.sv', 'bunch_counter_mutant.sv', [
            ('module bunch_counter (', 'module bunch_counter_mutant ('),
            ("old_left <= late_window + 4'd1;", "old_left <= late_window + 4'd0;")])],
        'induction': {'first_step': ['rst_core_n 0', 'rst_bx_n 0', 'rst_filing_n 0'], 'depth': 24},
        'expect': expect,
    }


def write_through_proof(take, expect):
    return {
        'mutant': "top 20 (19 in the fourth pass), rtl/sram_256x64.sv:21, '!write' stuck at 1 in "
                  "u_sector1.u_writer_v.u_array; read register sampled %d edges after an accepted read" % take,
        'top': 'write_through_miter',
        'params': 'TAKE=%d' % take,
        'files': [SRAM_MODEL, 'rtl/sram_256x64.sv', 'rtl/bucket_writer.sv', '@write_through_miter.sv'],
        'generated': {'write_through_miter.sv': WRITE_THROUGH_MITER},
        'derived': [
            ('rtl/bucket_writer.sv', 'writer_mutant.sv', [
                ('module bucket_writer', 'module bucket_writer_mutant'),
                ('sram_256x64 u_array (', 'sram_256x64_mutant u_array (')]),
            ('rtl/sram_256x64.sv', 'sram_mutant.sv', [
                ('module sram_256x64', 'module sram_256x64_mutant'),
                ('.A_REN       (!write),', ".A_REN       (1'b1),")])],
        'sby': {'depth': 3, 'bound': 12},
        'expect': expect,
    }


# Each proof builds a mutated copy under build/mutant_proofs/NAME and hands design and copy to the
# prover that $PROVE_MUTANT names. A proof expected to differ is a mutant that the bench catches,
# so that every run shows the check failing once.
PROOFS = {
    # Survivors of the top's draw
    'top_v_fine': {
        'mutant': 'top 3, rtl/sector_hit_capture.sv:59, port_data[4] stuck at 0 in u_sector0.u_capture_v',
        'top': 'sector',
        'files': [SRAM_MODEL] + SECTOR,
        'clocks': 'clk_core clk_hit clk_bx',
        'resets': SECTOR_RESETS,
        'constants': SECTOR_CONSTANTS,
        'derived': [('rtl/sector_hit_capture.sv', 'capture_mutant.sv', [
            ('module sector_hit_capture', 'module sector_hit_capture_mutant'),
            ('first_word ? port_data[19:0] : port_data[39:20]',
             "first_word ? {port_data[19:5], 1'b0, port_data[3:0]} : port_data[39:20]")])],
        'edits': [('rtl/sector.sv', "sector_hit_capture #(.STEREO(1'b1)) u_capture_v (",
                   "sector_hit_capture_mutant #(.STEREO(1'b1)) u_capture_v (")],
        'expect': 'equal',
    },
    # The v writer alone: its read register reaches only the cache (rtl/sector.sv), which takes it
    # three edges after an accepted pair read. Checking the whole sector gave no answer.
    'top_write_through': write_through_proof(3, 'equal'),
    # Sampled one edge later, the register would show the written word.
    'top_write_through_late': write_through_proof(4, 'differ'),
    # The u fine time of the top's lane reaches only the sectors' u buses: the sector ignores the
    # fine bits of its u words, and with those bits cut from the bus the lane is unchanged.
    'top_u_fine_sector': {
        'mutant': 'top 9, first half: the sector ignores bits 4:0 of every u word on in_u_data',
        'top': 'sector',
        'files': [SRAM_MODEL] + SECTOR,
        'clocks': 'clk_core clk_hit clk_bx',
        'resets': SECTOR_RESETS,
        'constants': SECTOR_CONSTANTS,
        'edits': [('rtl/sector.sv', '.in_data         (in_u_data),',
                   ".in_data         (in_u_data & 40'hFFFE0_FFFE0),")],
        'expect': 'equal',
    },
    'top_u_fine_lane': {
        'mutant': 'top 9, rtl/time_correction.sv:115, g_plane[1].u_time_correction.out_fine[1] inverted; '
                  'second half, on one lane with the fine bits of its bus words cut in both designs',
        'top': 'fine_lane',
        'files': ['rtl/time_correction.sv', 'rtl/hit_filing.sv', 'rtl/dispatch_bus.sv', '@fine_lane.sv'],
        'generated': {'fine_lane.sv': FINE_LANE},
        'clocks': 'clk_main clk_hit',
        'resets': 'rst_core_n: 0, rst_hit_n: 0',
        'edits': [("rtl/time_correction.sv", "            out_fine <= 5'd0;", "            out_fine_state <= 5'd0;"),
                  ('rtl/time_correction.sv', '            out_fine <= corrected[4:0];',
                   '            out_fine_state <= corrected[4:0];'),
                  ('rtl/time_correction.sv', '    // CORRECTION\n',
                   "    // CORRECTION\n    logic [4:0] out_fine_state;\n\n    assign out_fine = out_fine_state ^ 5'b00010;\n\n")],
        'expect': 'equal',
    },
    # The clock root's outputs are all that the rest of the top sees of it, so equal outputs there
    # mean an equal top. Proved by induction in the open tools (see induction_check).
    'top_hit_reset': {
        'mutant': 'top 29, rtl/reset_sync.sv:11, u_clock_root.u_hit_reset.rst_sync_n stuck at 1',
        'top': 'clock_root_miter',
        'files': ['rtl/reset_sync.sv', 'rtl/clock_gate.sv', 'rtl/clock_mux.sv', 'rtl/clock_root.sv',
                  '@clock_root_miter.sv'],
        'generated': {'clock_root_miter.sv': CLOCK_ROOT_MITER},
        'derived': clock_root_mutant([
            ('    reset_sync u_hit_reset (', '    logic hit_sync_unused;\n\n    reset_sync u_hit_reset ('),
            ('        .rst_sync_n (hit_sync_n)\n    );',
             "        .rst_sync_n (hit_sync_unused)\n    );\n\n    assign hit_sync_n = 1'b1;")]),
        'induction': {'models': CLOCK_CELLS, 'zero': ['scan_mode'], 'first_step': ['rst_n 0', 'ring_rst_n 0', 'same_state 1']},
        'expect': 'equal',
    },
    'top_bx_since': {
        'mutant': "top 21, rtl/clock_root.sv:102, bx_edge_next inverted as the condition of bx_since_now",
        'top': 'clock_root_miter',
        'files': ['rtl/reset_sync.sv', 'rtl/clock_gate.sv', 'rtl/clock_mux.sv', 'rtl/clock_root.sv',
                  '@clock_root_miter.sv'],
        'generated': {'clock_root_miter.sv': CLOCK_ROOT_MITER},
        'derived': clock_root_mutant([
            ("assign bx_since_now = bx_edge_next ? 2'd0", "assign bx_since_now = !bx_edge_next ? 2'd0")]),
        'induction': {'models': CLOCK_CELLS, 'zero': ['scan_mode'], 'first_step': ['rst_n 0', 'ring_rst_n 0', 'same_state 1']},
        'expect': 'differ',
    },
    'top_trigger_compare': {
        'mutant': "top 25, rtl/trigger_count.sv:31, 'sum > 10'd255' with bit 2 of the constant inverted",
        'top': 'trigger_count',
        'files': ['rtl/trigger_count.sv'],
        'clocks': 'clk_bx',
        'resets': 'rst_bx_n: 0',
        'edits': [('rtl/trigger_count.sv', "(sum > 10'd255)", "(sum > 10'd251)")],
        'expect': 'differ',
    },

    # Survivors of the sector's draw
    'sector_epoch': {
        'mutant': 'sector 30, rtl/pair_scheduler.sv:901 (26 at line 701 and 604 in earlier draws), u_scheduler.epoch[12] stuck at 1',
        'top': 'pair_scheduler',
        'files': ['rtl/pair_scheduler.sv'],
        'params': 'SEARCH_WIDTH=16,ENTRIES=8,JOBS=8',
        'clocks': 'clk',
        'resets': 'rst_n: 0',
        'edits': [
            ('rtl/pair_scheduler.sv', '  logic [JOBS-1:0][1:0]             epoch;\n',
             '  logic [JOBS-1:0][1:0]             epoch;\n  logic [JOBS-1:0][1:0]             epoch_state;\n\n'
             "  assign epoch = epoch_state | (2 * JOBS)'(1 << 12);\n"),
            ('rtl/pair_scheduler.sv', "      epoch <= '0;", "      epoch_state <= '0;"),
            ('rtl/pair_scheduler.sv', "        epoch[tail] <= epoch[tail] + 2'd1;",
             "        epoch_state[tail] <= epoch[tail] + 2'd1;")],
        'expect': 'equal',
    },
    'sector_fifo_storage': {
        'mutant': 'sector 10, rtl/flop_fifo.sv:67, u_builder.u_output.storage is never reset',
        'top': 'triplet_builder',
        'files': ['rtl/flop_fifo.sv', 'rtl/triplet_builder.sv'],
        'params': 'SEARCH_WIDTH=16',
        'clocks': 'clk',
        'resets': 'rst_n: 0',
        'edits': [('rtl/flop_fifo.sv', "        storage[i] <= '0;", "        storage[i] <= storage[i];")],
        'expect': 'equal',
    },
    'sector_side_link': {
        'mutant': "sector 25, bit 4 of the one-hot tail mask inverted where a planned job clears side_linked",
        'top': 'pair_scheduler',
        'files': ['rtl/pair_scheduler.sv'],
        'params': 'SEARCH_WIDTH=16,ENTRIES=8,JOBS=8',
        'clocks': 'clk',
        'resets': 'rst_n: 0',
        'edits': [('rtl/pair_scheduler.sv', "        side_linked[tail] <= 1'b0;\n",
                   "        if (tail != RING_WIDTH'(4)) side_linked[tail] <= 1'b0;\n"
                   "        side_linked[4] <= (tail == RING_WIDTH'(4))\n"
                   "                          && (side_linked[4] || (link && pair_is_side && (pair_job == RING_WIDTH'(4))));\n")],
        'expect': 'differ',
    },
}
PROOFS['top_old_numbering_w0'] = numbering_proof(0)
PROOFS['top_old_numbering'] = numbering_induction(0, 5, 'equal')
# At LATE_WINDOW 15, outside the interface's range, late_window + 1 wraps to 0 and the copy keeps
# fifteen bunches where the design keeps none.
PROOFS['top_old_numbering_w15'] = numbering_induction(15, 15, 'differ')


def replace_once(text, old, new, where):
    count = text.count(old)
    if count != 1:
        sys.exit('%s: the text to change occurs %d times: %r' % (where, count, old))
    return text.replace(old, new)


def apply_edits(edits):
    edited = {}
    for path, old, new in edits:
        text = edited.get(path) or open(os.path.join(ROOT, path)).read()
        edited[path] = replace_once(text, old, new, path)
    return edited


def build_copy(name, proof):
    work = os.path.join(BUILD, name)
    shutil.rmtree(os.path.join(work, 'rtl'), ignore_errors=True)
    os.makedirs(os.path.join(work, 'rtl'))
    golden = []
    candidate = []
    generated = proof.get('generated', {})
    copies = {'golden': {}, 'candidate': apply_edits(proof.get('edits', []))}
    for path in proof['files']:
        if path.startswith('@'):
            copy = os.path.join(work, 'rtl', path[1:])
            with open(copy, 'w') as handle:
                handle.write(generated[path[1:]])
            golden.append(copy)
            candidate.append(copy)
            continue
        for side, files in (('golden', golden), ('candidate', candidate)):
            if path in copies[side]:
                copy = os.path.join(work, 'rtl', side + '_' + os.path.basename(path))
                with open(copy, 'w') as handle:
                    handle.write(copies[side][path])
                files.append(copy)
            else:
                files.append(os.path.join(ROOT, path))
    for source, target, changes in proof.get('derived', []):
        text = open(os.path.join(ROOT, source)).read()
        for old, new in changes:
            text = replace_once(text, old, new, source)
        copy = os.path.join(work, 'rtl', target)
        with open(copy, 'w') as handle:
            handle.write(text)
        candidate.append(copy)
    for list_name, files in (('golden.f', golden), ('candidate.f', candidate)):
        with open(os.path.join(work, list_name), 'w') as handle:
            handle.write('\n'.join(files) + '\n')
    return work


def bounded_check(name, proof, work):
    """Open-tool stand-in where the equivalence check gives no answer: a miter of the design and
    the copy, with induction tried first and a bounded check from reset after it."""
    settings = proof['bounded']
    files = {}
    for side in ('golden', 'candidate'):
        with open(os.path.join(work, side + '.f')) as handle:
            files[side] = handle.read().split()
    models = []
    if settings.get('models'):
        model = os.path.join(work, 'rtl', 'cell_models.sv')
        with open(model, 'w') as handle:
            handle.write(settings['models'])
        models.append(model)
    params = ' '.join('-G ' + word for word in proof.get('params', '').split(',') if word)
    lines = []
    for side, alias in (('golden', 'gold'), ('candidate', 'gate')):
        lines += ['design -reset',
                  'read_slang -D SYNTHESIS --top %s %s %s' % (proof['top'], params, ' '.join(models + files[side])),
                  'proc', 'flatten', 'opt_clean', 'rename %s %s' % (proof['top'], alias), 'design -stash %s' % alias]
    lines += ['design -reset', 'design -copy-from gold -as gold gold', 'design -copy-from gate -as gate gate',
              'miter -equiv -flatten -make_outputs gold gate miter', 'hierarchy -top miter',
              'clk2fflogic', 'opt_clean']
    sets = ' '.join('-set-at 1 in_%s 0' % reset for reset in settings['resets'])
    sets += ' ' + ' '.join('-set in_%s 0' % port for port in settings.get('zero', []))
    lines.append('tee -o %s sat -tempinduct -prove trigger 0 -set-init-zero -seq 1 -maxsteps %d %s -show-ports miter'
                 % (os.path.join(work, 'induction.txt'), settings['depth'], sets))
    script = os.path.join(work, 'bounded.ys')
    with open(script, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    result = subprocess.run(['yosys', '-q', '-l', os.path.join(work, 'bounded.log'), script],
                            cwd=ROOT, capture_output=True, text=True)
    log = open(os.path.join(work, 'bounded.log')).read() if os.path.exists(os.path.join(work, 'bounded.log')) else ''
    if 'Induction step proven: SUCCESS' in log:
        return 'equal', 'induction closed, so the copy equals the design from reset in every step'
    if 'SAT temporal induction proof finished - model found' in log:
        return 'differ', 'the miter fails within %d steps from reset' % settings['depth']
    if 'Reached maximum number of time steps' in log and 'model found' not in log.lower():
        return 'bounded', 'no difference in the first %d steps from reset; induction not closed' % settings['depth']
    return 'no answer', (result.stderr or log)[-300:].strip()


def induction_check(name, proof, work):
    """Open-tool proof by induction of a wrapper that holds the design and the copy. Its output holds
    joins equal outputs with the invariant, and induction starts from any state in which holds is
    true, so every invariant term is proved by the same induction as the outputs. The constraints
    of the first step apply to the base case alone."""
    settings = proof['induction']
    with open(os.path.join(work, 'golden.f')) as handle:
        golden = handle.read().split()
    with open(os.path.join(work, 'candidate.f')) as handle:
        copies = [path for path in handle.read().split() if path not in golden]
    models = []
    if settings.get('models'):
        models.append(os.path.join(work, 'rtl', 'cell_models.sv'))
        with open(models[0], 'w') as handle:
            handle.write(settings['models'])
    depth = settings.get('depth', 20)
    sets = ' '.join('-set %s 0' % port for port in settings.get('zero', []))
    sets += ' ' + ' '.join('-set-at 1 %s' % word for word in settings.get('first_step', []))
    params = ' '.join('-G ' + word for word in proof.get('params', '').split(',') if word)
    prepare = ['read_slang -D SYNTHESIS --top %s %s %s' % (proof['top'], params, ' '.join(models + golden + copies)),
               'proc', 'flatten',
               # Keep each latch-based gate as a latch; the default rewrites it into a flop.
               'clk2fflogic -nopeepopt', 'opt_clean',
               'write_rtlil %s' % os.path.join(work, 'miter.il')]
    steps = [('induction', prepare + ['tee -q -o %s sat -tempinduct -prove holds 1 -maxsteps %d %s -show-ports %s'
                                      % (os.path.join(work, 'induction.txt'), depth, sets, proof['top'])]),
             ('outputs', ['read_rtlil %s' % os.path.join(work, 'miter.il'),
                          'tee -q -o %s sat -tempinduct -tempinduct-baseonly -prove same_outputs 1 -maxsteps %d %s -show-ports %s'
                          % (os.path.join(work, 'outputs.txt'), depth, sets, proof['top'])])]
    logs = {}
    for step, lines in steps:
        script = os.path.join(work, step + '.ys')
        with open(script, 'w') as handle:
            handle.write('\n'.join(lines) + '\n')
        text = os.path.join(work, step + '.txt')
        if os.path.exists(text):
            os.remove(text)
        result = subprocess.run(['yosys', '-q', '-l', os.path.join(work, step + '.log'), script], cwd=ROOT,
                                capture_output=True, text=True)
        logs[step] = open(text).read() if os.path.exists(text) else ''
        if result.returncode != 0 or not logs[step]:
            return 'no answer', (result.stderr or result.stdout)[-300:].strip()
        if step == 'induction' and 'Induction step proven: SUCCESS' in logs[step] and 'model found' not in logs[step]:
            return 'equal', 'induction closed at length %s with the invariant' % logs[step].count('Trying induction')
    if 'model found for base case: FAIL' in logs['outputs']:
        return 'differ', 'the outputs differ within %d steps from reset' % depth
    if 'model found for base case: FAIL' in logs['induction']:
        return 'no answer', 'the invariant fails from reset, but no output differs in %d steps' % depth
    return 'no answer', 'induction not closed in %d steps, no output differs in %d steps' % (depth, depth)


def sby_check(name, proof, work):
    """Open-tool proof by k-induction in the formal front end, whose solver keeps the SRAM models'
    memories as arrays. The wrapper's assertions are the outputs and, with INVARIANT set, the
    invariant; a failed proof is taken as a difference only when the outputs alone fail from reset."""
    settings = proof['sby']
    with open(os.path.join(work, 'golden.f')) as handle:
        golden = handle.read().split()
    with open(os.path.join(work, 'candidate.f')) as handle:
        copies = [path for path in handle.read().split() if path not in golden]
    files = golden + copies
    params = ' '.join('-G ' + word for word in proof.get('params', '').split(',') if word)
    read = 'read_slang -D SYNTHESIS --top %s %s %s' % (proof['top'], params, ' '.join(os.path.basename(path) for path in files))
    config = ['[tasks]', 'prove', 'outputs', '',
              '[options]', 'prove: mode prove', 'prove: depth %d' % settings.get('depth', 3),
              'outputs: mode bmc', 'outputs: depth %d' % settings.get('bound', 12), '',
              '[engines]', 'smtbmc yices', '',
              '[script]', 'prove: ' + read, 'outputs: ' + read + ' -G INVARIANT=0', 'prep -top %s' % proof['top'], '',
              '[files]'] + files
    path = os.path.join(work, 'check.sby')
    with open(path, 'w') as handle:
        handle.write('\n'.join(config) + '\n')
    status = {}
    for task in ('prove', 'outputs'):
        result = subprocess.run(['sby', '-f', path, task], cwd=work, capture_output=True, text=True)
        status[task] = result.stdout
        if task == 'prove' and 'DONE (PASS' in result.stdout:
            return 'equal', 'k-induction closed with the invariant (depth %d)' % settings.get('depth', 3)
        if 'DONE (' not in result.stdout:
            return 'no answer', (result.stderr or result.stdout)[-300:].strip()
    if 'DONE (FAIL' in status['outputs']:
        return 'differ', 'the outputs differ within %d steps from reset' % settings.get('bound', 12)
    return 'no answer', 'no proof, and no output differs in %d steps' % settings.get('bound', 12)


def run(name, threads):
    proof = PROOFS[name]
    start = time.time()
    if 'induction' in proof:
        verdict, note = induction_check(name, proof, build_copy(name, proof))
        return report(name, proof, verdict, ['open tools: %s' % note], start)
    if 'sby' in proof:
        verdict, note = sby_check(name, proof, build_copy(name, proof))
        return report(name, proof, verdict, ['open tools: %s' % note], start)
    prover = os.environ.get('PROVE_MUTANT')
    if not prover:
        sys.exit('PROVE_MUTANT is not set: run the proofs through make mutant-proofs')
    work = build_copy(name, proof)
    command = prover.split() + [
        proof['top'], os.path.join(work, 'golden.f'), os.path.join(work, 'candidate.f'), os.path.join(work, 'check'),
        proof['clocks'], proof['resets'], str(proof.get('reset_cycles', 4)), proof.get('constants', ''),
        STD_LIB, str(threads), proof.get('params', '')]
    with open(os.path.join(work, 'command.txt'), 'w') as handle:
        handle.write(' '.join("'%s'" % word if ' ' in word or not word else word for word in command) + '\n')
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    verdict = {0: 'equal', 1: 'differ'}.get(result.returncode, 'no answer (exit %d)' % result.returncode)
    notes = (result.stdout + result.stderr).strip().splitlines()[-3:]
    if result.returncode == 2 and 'bounded' in proof:
        verdict, note = bounded_check(name, proof, work)
        notes.append('open-tool stand-in: %s' % note)
    return report(name, proof, verdict, notes, start)


def report(name, proof, verdict, notes, start):
    # A bounded result is reported as such and never counts as a proof of equality.
    good = verdict == proof['expect']
    print('%-24s %-10s expected %-6s %s %6.0f s' % (name, verdict, proof['expect'], 'ok' if good else 'FAIL',
                                                   time.time() - start))
    print('  %s' % proof['mutant'])
    for line in notes:
        print('  | %s' % line)
    sys.stdout.flush()
    return good


def main():
    threads = int(os.environ.get('PROOF_THREADS', '4'))
    names = sys.argv[1:] or sorted(PROOFS)
    unknown = [name for name in names if name not in PROOFS]
    if unknown:
        sys.exit('unknown proofs: %s (known: %s)' % (' '.join(unknown), ' '.join(sorted(PROOFS))))
    results = [run(name, threads) for name in names]
    print('%d passed, %d failed' % (results.count(True), results.count(False)))
    return 0 if all(results) else 1


if __name__ == '__main__':
    sys.exit(main())
