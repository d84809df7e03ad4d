// Rate watch for the workload run, bound into the lock table and the rank arbiters by scripts/diag/rate_seeds.py
// It only observes. Counts are taken over the bench's throughput window (hpu_tb.window_from_edge set and
// hpu_tb.window_to_edge not yet set). A lock entry's hold runs from the edge that sets it to the edge that clears it,
// and is counted for entries set in the window. A rank port is busy in a cycle that takes a beat or a request.

module rate_lock_watch #(
    parameter int LOCK_DEPTH = 36
) (
    input logic                  clk,
    input logic                  local_rst_n,
    input logic [LOCK_DEPTH-1:0] entry_valid_q,
    input logic [LOCK_DEPTH-1:0] clear_q,
    input logic [LOCK_DEPTH-1:0] free_low,
    input logic [LOCK_DEPTH-1:0] free_high,
    input logic                  set_low,
    input logic                  set_high,
    input logic                  chain_grant,
    input logic                  chain_decide_q,
    input logic [143:0]          cand_payload,
    input logic                  free_six_q,
    input logic                  req_valid_q,
    input logic [3:0]            wait_valid_q,
    input logic [3:0]            lane_room
);
    longint set_at [LOCK_DEPTH];
    int     kind   [LOCK_DEPTH];   // 0 GET, 1 PUT, 2 DELETE, 3 chain, -1 free or set outside the window
    longint hold_sum [4] = '{default: 0};
    longint hold_n   [4] = '{default: 0};
    int     hold_max [4] = '{default: 0};
    longint cyc = 0, win = 0;
    longint used_sum = 0, used_req_sum = 0;
    int     used_max = 0;
    longint at_limit = 0, blocked_free = 0, stall_other = 0, pending_any = 0, chain_held_cycles = 0;
    longint sets_req = 0, sets_chain = 0, chain_decides = 0, chain_grants = 0;
    int     chains_at_from = -1, chains_at_to = -1;
    bit     in_win, was_in_win = 0;

    function automatic int popc(input logic [LOCK_DEPTH-1:0] m);
        int n = 0;
        for (int i = 0; i < LOCK_DEPTH; i++) n += int'(m[i]);
        return n;
    endfunction

    always @(posedge clk) begin
        logic [LOCK_DEPTH-1:0] set_mask;
        int used, used_chain;
        cyc++;
        in_win = hpu_tb.window_from_edge != 0 && hpu_tb.window_to_edge == 0;
        if (in_win && !was_in_win) chains_at_from = hpu_tb.chain_answers;
        if (!in_win && was_in_win) chains_at_to = hpu_tb.chain_answers;
        was_in_win = in_win;
        if (!local_rst_n) begin
            for (int e = 0; e < LOCK_DEPTH; e++) kind[e] = -1;
        end else begin
            // Clears at this edge
            for (int e = 0; e < LOCK_DEPTH; e++) begin
                if (entry_valid_q[e] && clear_q[e] && kind[e] >= 0) begin
                    int h;
                    h = int'(cyc - set_at[e]);
                    hold_sum[kind[e]] += h;
                    hold_n[kind[e]]++;
                    if (h > hold_max[kind[e]]) hold_max[kind[e]] = h;
                    kind[e] = -1;
                end else if (entry_valid_q[e] && clear_q[e]) begin
                    kind[e] = -1;
                end
            end
            // Sets at this edge
            set_mask = (set_low ? free_low : '0) | (set_high ? free_high : '0);
            for (int e = 0; e < LOCK_DEPTH; e++) begin
                if (set_mask[e]) begin
                    set_at[e] = cyc;
                    kind[e] = in_win ? (chain_grant ? 3 : int'(cand_payload[15:14])) : -1;
                end
            end
            if (in_win) begin
                win++;
                used = popc(entry_valid_q);
                used_chain = 0;
                for (int e = 0; e < LOCK_DEPTH; e++) if (entry_valid_q[e] && kind[e] == 3) used_chain++;
                used_sum += used;
                used_req_sum += used - used_chain;
                if (used > used_max) used_max = used;
                if (!free_six_q) at_limit++;
                if ((req_valid_q || |wait_valid_q) && !free_six_q) blocked_free++;
                if ((req_valid_q || |wait_valid_q) && free_six_q && !(set_low || set_high)) stall_other++;
                if (req_valid_q || |wait_valid_q) pending_any++;
                if (used_chain > 0) chain_held_cycles++;
                if (chain_grant) begin sets_chain++; chain_grants++; end
                else if (set_low) sets_req++;
                if (chain_decide_q) chain_decides++;
            end
        end
    end

    final begin
        $display("RATEWATCH lock depth=%0d win_cycles=%0d used_mean=%.2f used_req_mean=%.2f used_max=%0d at_limit=%.4f blocked_free=%.4f stall_other=%.4f pending=%.4f chain_held=%.4f req_dispatches=%0d chain_grants=%0d chain_decides=%0d chains_window=%0d chains_run=%0d",
                 LOCK_DEPTH, win, real'(used_sum) / win, real'(used_req_sum) / win, used_max, real'(at_limit) / win,
                 real'(blocked_free) / win, real'(stall_other) / win, real'(pending_any) / win, real'(chain_held_cycles) / win,
                 sets_req, chain_grants, chain_decides, chains_at_to - chains_at_from, hpu_tb.chain_answers);
        $display("RATEWATCH hold get_n=%0d get_mean=%.2f get_max=%0d put_n=%0d put_mean=%.2f put_max=%0d del_n=%0d del_mean=%.2f del_max=%0d chain_n=%0d chain_mean=%.2f chain_max=%0d",
                 hold_n[0], hold_n[0] ? real'(hold_sum[0]) / hold_n[0] : 0.0, hold_max[0],
                 hold_n[1], hold_n[1] ? real'(hold_sum[1]) / hold_n[1] : 0.0, hold_max[1],
                 hold_n[2], hold_n[2] ? real'(hold_sum[2]) / hold_n[2] : 0.0, hold_max[2],
                 hold_n[3], hold_n[3] ? real'(hold_sum[3]) / hold_n[3] : 0.0, hold_max[3]);
    end
endmodule

module rate_arb_watch (
    input logic clk,
    input logic local_rst_n,
    input logic rd_valid,
    input logic rd_ready,
    input logic req_valid,
    input logic req_ready,
    input logic req_write,
    input logic grant_lane,
    input logic grant_engine,
    input logic grant_write,
    input logic lane_beat_q,
    input logic engine_beat_q
);
    longint win = 0, beats = 0, reqs = 0, req_reads = 0, req_writes = 0, busy = 0;
    longint lane_beats = 0, engine_beats = 0, lane_reads = 0, lane_writes = 0, engine_reads = 0, engine_writes = 0;
    bit in_win;
    always @(posedge clk) begin
        in_win = hpu_tb.window_from_edge != 0 && hpu_tb.window_to_edge == 0;
        if (in_win && local_rst_n) begin
            win++;
            if (rd_valid && rd_ready) beats++;
            if (req_valid && req_ready) begin
                reqs++;
                if (req_write) req_writes++; else req_reads++;
            end
            if ((rd_valid && rd_ready) || (req_valid && req_ready)) busy++;
            if (lane_beat_q) lane_beats++;
            if (engine_beat_q) engine_beats++;
            if (grant_lane) begin if (grant_write) lane_writes++; else lane_reads++; end
            if (grant_engine) begin if (grant_write) engine_writes++; else engine_reads++; end
        end
    end
    final begin
        $display("RATEWATCH port %m win_cycles=%0d beats=%0d reqs=%0d req_reads=%0d req_writes=%0d busy=%0d lane_beats=%0d engine_beats=%0d lane_reads=%0d lane_writes=%0d engine_reads=%0d engine_writes=%0d",
                 win, beats, reqs, req_reads, req_writes, busy, lane_beats, engine_beats, lane_reads, lane_writes,
                 engine_reads, engine_writes);
    end
endmodule

bind hpu_lock_table rate_lock_watch #(.LOCK_DEPTH(LOCK_DEPTH)) u_rate_lock_watch (
    .clk(clk), .local_rst_n(local_rst_n), .entry_valid_q(entry_valid_q), .clear_q(clear_q), .free_low(free_low),
    .free_high(free_high), .set_low(set_low), .set_high(set_high), .chain_grant(chain_grant),
    .chain_decide_q(chain_decide_q), .cand_payload(cand_payload), .free_six_q(free_six_q), .req_valid_q(req_valid_q),
    .wait_valid_q(wait_valid_q), .lane_room(lane_room)
);

bind hpu_rank_arbiter rate_arb_watch u_rate_arb_watch (
    .clk(clk), .local_rst_n(local_rst_n), .rd_valid(rd_valid), .rd_ready(rd_ready), .req_valid(req_valid),
    .req_ready(req_ready), .req_write(req_write), .grant_lane(grant_lane), .grant_engine(grant_engine),
    .grant_write(grant_request.write), .lane_beat_q(lane_beat_q), .engine_beat_q(engine_beat_q)
);
