// Clock root: core gate, divided clocks aligned to bx_bcr, ring clock select and reset synchronizers.

module clock_root (
    input  logic clk_core,
    input  logic rst_n,
    input  logic clk_ring,
    input  logic ring_rst_n,
    input  logic bx_bcr,
    input  logic scan_mode,
    output logic clk_main,
    output logic clk_hit,
    output logic clk_bx,
    output logic clk_ring_node,
    output logic rst_core_n,
    output logic rst_hit_n,
    output logic rst_bx_n,
    output logic rst_ring_n,
    output logic hit_edge_next,     // the next core edge is a clk_hit edge
    output logic bx_edge_next,      // the next core edge is a clk_bx edge
    output logic bcr_pending        // a bx_bcr rise waits for its first clk_bx edge
);

    logic       bcr_sample;
    logic       bcr_previous;
    logic       bcr_rise;
    logic [1:0] phase;
    logic [1:0] phase_now;
    logic [1:0] bx_since;
    logic [1:0] bx_since_now;
    logic       aligned;
    logic       hit_sync_n;
    logic       hit_released;
    logic       bx_sync_n;
    logic       bx_released;
    logic       hit_gate_enable;
    logic       bx_gate_enable;

    // CLOCK GATES
    // The divided clocks run at the core rate while the core domain is in reset, so that every
    // register of the hit and bunch domains sees edges while its reset is low. A simulation that
    // starts from a random state needs those edges to clear registers whose reset net never falls.
    assign hit_gate_enable = hit_edge_next | ~rst_core_n;

    assign bx_gate_enable = bx_edge_next | ~rst_core_n;

    clock_gate u_core_gate (
        .clk       (clk_core),
        .enable    (1'b1),
        .scan_mode (scan_mode),
        .gated_clk (clk_main)
    );

    clock_gate u_hit_gate (
        .clk       (clk_core),
        .enable    (hit_gate_enable),
        .scan_mode (scan_mode),
        .gated_clk (clk_hit)
    );

    clock_gate u_bx_gate (
        .clk       (clk_core),
        .enable    (bx_gate_enable),
        .scan_mode (scan_mode),
        .gated_clk (clk_bx)
    );

    clock_mux u_ring_mux (
        .clk0    (clk_ring),
        .clk1    (clk_core),
        .select  (scan_mode),
        .clk_out (clk_ring_node)
    );

    // CORE RESET
    reset_sync u_core_reset (
        .clk        (clk_main),
        .rst_n      (rst_n),
        .rst_sync_n (rst_core_n)
    );

    // BX_BCR SAMPLE
    // The sample flops reset to 1, so a level that is already high when the reset ends is not taken
    // for a rise. This path is timed as a two-cycle multicycle from clk_bx.
    always_ff @(posedge clk_main or negedge rst_core_n) begin
        if (!rst_core_n) begin
            bcr_sample <= 1'b1;
            bcr_previous <= 1'b1;
        end else begin
            bcr_sample <= bx_bcr;
            bcr_previous <= bcr_sample;
        end
    end

    assign bcr_rise = bcr_sample & ~bcr_previous;

    // DIVIDER
    // The rise is sampled on edge 2 of the trigger link's bunch, so the edge now being taken is
    // edge 3 of the new phase. A pulse is placed on the next edge of its phase that lies at least
    // one full divided period after the previous pulse.
    assign phase_now = bcr_rise ? 2'd3 : phase + 2'd1;

    assign bx_since_now = bx_edge_next ? 2'd0 : (bx_since == 2'd3 ? 2'd3 : bx_since + 2'd1);

    always_ff @(posedge clk_main or negedge rst_core_n) begin
        if (!rst_core_n) begin
            phase <= 2'd0;
            bx_since <= 2'd3;
            bx_edge_next <= 1'b0;
            hit_edge_next <= 1'b0;
        end else begin
            phase <= phase_now;
            bx_since <= bx_since_now;
            // The first alignment after reset may shorten one divided period, so that the first
            // clk_bx pulse falls on the trigger link's bunch edge; the hit and bunch domains are
            // still in reset then. Later realignments only ever lengthen a period.
            bx_edge_next <= (phase_now == 2'd3) && ((bx_since_now == 2'd3) || (bcr_rise && !aligned));
            hit_edge_next <= phase_now[0] & (~hit_edge_next | (bcr_rise & ~aligned));
        end
    end

    // ALIGNMENT
    always_ff @(posedge clk_main or negedge rst_core_n) begin
        if (!rst_core_n) begin
            aligned <= 1'b0;
            bcr_pending <= 1'b0;
        end else begin
            aligned <= aligned | bcr_rise;
            bcr_pending <= bcr_rise | (bcr_pending & ~bx_edge_next);
        end
    end

    // HIT AND BX RESETS
    // Both domains leave reset on their first edge after the alignment. Each reset is also held
    // low by rst_core_n, whose synchronizer rst_n clears directly, so that it is low from the
    // moment rst_n is. A simulation that starts from a random state otherwise keeps a released
    // level until the first divided edge, and the domain's registers take that edge out of reset.
    // The hit reset clears its release register instead of gating the register's output, so the
    // tree to the hit ports and the sectors starts at a clk_hit register and has a whole clk_hit
    // period.
    reset_sync u_hit_reset (
        .clk        (clk_hit),
        .rst_n      (rst_n),
        .rst_sync_n (hit_sync_n)
    );

    logic hit_clear_n;

    assign hit_clear_n = hit_sync_n & rst_core_n;

    always_ff @(posedge clk_hit or negedge hit_clear_n) begin
        if (!hit_clear_n) begin
            hit_released <= 1'b0;
        end else begin
            hit_released <= aligned;
        end
    end

    assign rst_hit_n = hit_released;

    reset_sync u_bx_reset (
        .clk        (clk_bx),
        .rst_n      (rst_n),
        .rst_sync_n (bx_sync_n)
    );

    always_ff @(posedge clk_bx or negedge bx_sync_n) begin
        if (!bx_sync_n) begin
            bx_released <= 1'b0;
        end else begin
            bx_released <= aligned;
        end
    end

    assign rst_bx_n = bx_released & rst_core_n;

    // RING RESET
    reset_sync u_ring_reset (
        .clk        (clk_ring_node),
        .rst_n      (ring_rst_n),
        .rst_sync_n (rst_ring_n)
    );

    // DIVIDED PERIODS
    // Once aligned, a divided pulse never follows the previous pulse of its clock by less than its
    // period, and every clk_bx edge is also a clk_hit edge.
    bx_period : assert property (@(posedge clk_main) disable iff (!rst_core_n)
        aligned !== 1'b1 || $past(aligned, 1) !== 1'b1 || !(bx_edge_next && ($past(bx_edge_next, 1) || $past(bx_edge_next, 2) || $past(bx_edge_next, 3))));

    hit_period : assert property (@(posedge clk_main) disable iff (!rst_core_n)
        aligned !== 1'b1 || $past(aligned, 1) !== 1'b1 || !(hit_edge_next && $past(hit_edge_next, 1)));

    bx_on_hit : assert property (@(posedge clk_main) disable iff (!rst_core_n)
        aligned !== 1'b1 || !(bx_edge_next && !hit_edge_next));

endmodule
