// Achillea-HPU top testbench

`timescale 1ns/1ps

module hpu_tb;
    import hpu_tb_pkg::*;

    // Clocks
    logic clk = 1'b0;
    logic mgmt_clk = 1'b0;
    real period_ns = 1.111;
    localparam real MGMT_PERIOD_NS = 10.0;

    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns)) begin
            period_ns = 1.111;
        end
        forever #(period_ns / 2.0) clk = ~clk;
    end

    initial begin
        #3.3;
        forever #(MGMT_PERIOD_NS / 2.0) mgmt_clk = ~mgmt_clk;
    end

    // Design ports
    logic         rst_n = 1'b0;
    logic         mgmt_rst_n = 1'b0;
    logic         host_req_valid = 1'b0;
    logic         host_req_ready;
    logic [143:0] host_req_data = '0;
    logic         host_rsp_valid;
    logic         host_rsp_ready = 1'b1;
    logic [95:0]  host_rsp_data;
    logic         rank_req_valid [4];
    logic         rank_req_ready [4];
    logic         rank_req_write [4];
    logic [25:0]  rank_req_addr [4];
    logic [255:0] rank_req_wdata [4];
    logic [3:0]   rank_req_wstrb [4];
    logic         rank_rd_valid [4];
    logic         rank_rd_ready [4];
    logic [255:0] rank_rd_data [4];
    logic         pt_in_valid = 1'b0;
    logic [575:0] pt_in_data = '0;
    logic         pt_out_valid;
    logic [575:0] pt_out_data;
    logic         reg_req = 1'b0;
    logic         reg_write = 1'b0;
    logic [7:0]   reg_addr = '0;
    logic [31:0]  reg_wdata = '0;
    logic         reg_ack;
    logic [31:0]  reg_rdata;
    logic [15:0]  scan_out;

    // Hold the DRAM model's ports idle until the first reset has acted
    initial begin
        for (int r = 0; r < 4; r++) begin
            rank_req_ready[r] = 1'b0;
            rank_rd_valid[r] = 1'b0;
            rank_rd_data[r] = '0;
        end
    end

    achillea_hpu dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .mgmt_clk       (mgmt_clk),
        .mgmt_rst_n     (mgmt_rst_n),
        .host_req_valid (host_req_valid),
        .host_req_ready (host_req_ready),
        .host_req_data  (host_req_data),
        .host_rsp_valid (host_rsp_valid),
        .host_rsp_ready (host_rsp_ready),
        .host_rsp_data  (host_rsp_data),
        .rank0_req_valid(rank_req_valid[0]),
        .rank0_req_ready(rank_req_ready[0]),
        .rank0_req_write(rank_req_write[0]),
        .rank0_req_addr (rank_req_addr[0]),
        .rank0_req_wdata(rank_req_wdata[0]),
        .rank0_req_wstrb(rank_req_wstrb[0]),
        .rank0_rd_valid (rank_rd_valid[0]),
        .rank0_rd_ready (rank_rd_ready[0]),
        .rank0_rd_data  (rank_rd_data[0]),
        .rank1_req_valid(rank_req_valid[1]),
        .rank1_req_ready(rank_req_ready[1]),
        .rank1_req_write(rank_req_write[1]),
        .rank1_req_addr (rank_req_addr[1]),
        .rank1_req_wdata(rank_req_wdata[1]),
        .rank1_req_wstrb(rank_req_wstrb[1]),
        .rank1_rd_valid (rank_rd_valid[1]),
        .rank1_rd_ready (rank_rd_ready[1]),
        .rank1_rd_data  (rank_rd_data[1]),
        .rank2_req_valid(rank_req_valid[2]),
        .rank2_req_ready(rank_req_ready[2]),
        .rank2_req_write(rank_req_write[2]),
        .rank2_req_addr (rank_req_addr[2]),
        .rank2_req_wdata(rank_req_wdata[2]),
        .rank2_req_wstrb(rank_req_wstrb[2]),
        .rank2_rd_valid (rank_rd_valid[2]),
        .rank2_rd_ready (rank_rd_ready[2]),
        .rank2_rd_data  (rank_rd_data[2]),
        .rank3_req_valid(rank_req_valid[3]),
        .rank3_req_ready(rank_req_ready[3]),
        .rank3_req_write(rank_req_write[3]),
        .rank3_req_addr (rank_req_addr[3]),
        .rank3_req_wdata(rank_req_wdata[3]),
        .rank3_req_wstrb(rank_req_wstrb[3]),
        .rank3_rd_valid (rank_rd_valid[3]),
        .rank3_rd_ready (rank_rd_ready[3]),
        .rank3_rd_data  (rank_rd_data[3]),
        .pt_in_valid    (pt_in_valid),
        .pt_in_data     (pt_in_data),
        .pt_out_valid   (pt_out_valid),
        .pt_out_data    (pt_out_data),
        .reg_req        (reg_req),
        .reg_write      (reg_write),
        .reg_addr       (reg_addr),
        .reg_wdata      (reg_wdata),
        .reg_ack        (reg_ack),
        .reg_rdata      (reg_rdata),
        .scan_en        (1'b0),
        .test_mode      (1'b0),
        .scan_in        (16'h0000),
        .scan_out       (scan_out)
    );

    // Run state
    string test_name = "workload";
    int unsigned seed = 1;
    longint cycle = 0;
    longint mgmt_cycle = 0;
    int errors = 0;
    bit checks_on = 1'b0;
    event tick;
    event mgmt_tick;

    bit stopped = 1'b0;

    function automatic void fail(string message);
        if (stopped) begin
            return;
        end
        errors++;
        if (errors <= 30) begin
            $display("ERROR [%0d] %s", cycle, message);
        end
        if (errors >= 200) begin
            $display("BENCH FAIL: %0d errors in test %s, stopped", errors, test_name);
            stopped = 1'b1;
            $finish;
        end
    endfunction

    function automatic void note(string message);
        $display("[%0d] %s: %s", cycle, test_name, message);
    endfunction

    task automatic wait_cycles(int count);
        repeat (count) @(tick);
    endtask

    // Configuration as written by the bench
    logic [31:0] cfg_seed_a = SEED_A_RESET;
    logic [31:0] cfg_seed_b = SEED_B_RESET;
    int cfg_table_bits = TABLE_BITS_RESET;

    function automatic place_t place_of(logic [63:0] key);
        return key_place(key, cfg_seed_a, cfg_seed_b, cfg_table_bits);
    endfunction

    // Reset tracking
    int core_low_edges = 0;
    int core_high_edges = 0;
    int mgmt_low_edges = 0;
    int core_resets = 0;
    int mgmt_resets = 0;
    realtime core_release_time = 0;
    realtime mgmt_release_time = 0;
    bit dram_in_reset = 1'b1;
    bit block_resetting = 1'b0;

    // DRAM model
    typedef struct {
        longint      due;
        logic [255:0] data;
        bit          last;
        logic [23:0] bucket;
    } beat_t;

    logic [1023:0] memory [bit [25:0]];
    beat_t beats [4][$];
    longint tail_due [4] = '{default: '0};
    int req_stall_percent = 0;
    int read_latency = READ_LATENCY;
    bit req_hold_low [4] = '{default: '0};
    int write_count [4] = '{default: '0};
    int read_count [4] = '{default: '0};
    longint last_beat_edge [4] = '{default: '0};
    logic [23:0] last_beat_bucket [4] = '{default: '0};
    logic [23:0] read_log [4][$];
    bit offered_prev [4] = '{default: '0};
    logic [286:0] request_prev [4] = '{default: '0};

    // Edges of the bucket reads of each rank, while a pair order case watches them
    bit read_edges_on = 1'b0;
    longint read_edges [4][logic [23:0]][$];

    function automatic logic [1023:0] bucket_data(int rank, logic [23:0] bucket);
        bit [25:0] index;
        index = {rank[1:0], bucket};
        // Test for the entry in a statement of its own. Under random initialization, Verilator returns the array's
        // random default for a missing entry when the test and the read share one conditional expression.
        if (memory.exists(index)) begin
            return memory[index];
        end
        return '0;
    endfunction

    function automatic void store_slot(int rank, logic [23:0] bucket, int slot, logic [63:0] key, logic [63:0] value);
        memory[{rank[1:0], bucket}] = with_slot(bucket_data(rank, bucket), slot, key, value);
    endfunction

    // Scoreboard state
    typedef struct {
        request_t request;
        place_t   place;
        longint   accepted;
        bit       reject;
    } pending_t;

    typedef struct packed {
        logic        way;
        logic [3:0]  found;
        logic [63:0] value;
        logic [3:0]  first_empty;
        logic [3:0]  occupancy;
    } observation_t;

    typedef struct packed {
        logic        present;
        logic [63:0] value;
    } key_state_t;

    pending_t pending [int];
    int bucket_order [bit [25:0]][$];
    int reject_order [$];
    observation_t observed [int][$];
    logic [63:0] shadow [logic [63:0]];
    key_state_t allowed [logic [63:0]][$];
    logic [63:0] key_pool [4][$];
    logic [63:0] recent [$];
    response_t answers [int];
    longint answer_edge [int];
    longint accept_edge [int];

    int unsigned request_count [3] = '{default: '0};
    int unsigned response_count [8] = '{default: '0};
    int unsigned kicks_total = 0;
    int accepted_total = 0;
    int responses_total = 0;
    int new_key_puts = 0;
    int chain_answers = 0;
    int lost_requests = 0;
    longint max_latency = 0;
    int latency_bound = 4000;

    // Throughput window, by responses taken
    int window_from = -1;
    int window_to = -1;
    longint window_from_edge = 0;
    longint window_to_edge = 0;
    int window_beats [4] = '{default: '0};

    // Host traffic generator
    localparam int RANKS_ROTATE = 0;
    localparam int RANKS_RANDOM = 1;
    localparam int RANKS_ONE = 2;

    request_t host_queue [$];
    int traffic_left = 0;
    int rank_mode = RANKS_ROTATE;
    int next_rank = 0;
    int one_rank = 0;
    int mix_get = 60;
    int mix_put = 30;
    int existing_get = 80;
    int existing_put = 60;
    int existing_delete = 80;
    int reuse_percent = 0;
    int reject_percent = 0;
    int rsp_stall_percent = 0;
    int next_tag = 0;
    bit tag_queued [int];

    function automatic int new_tag();
        do begin
            next_tag = (next_tag + 1) % 16384;
        end while (pending.exists(next_tag) || tag_queued.exists(next_tag));
        return next_tag;
    endfunction

    function automatic logic [63:0] random_key();
        return {$urandom, $urandom};
    endfunction

    function automatic logic [63:0] new_key(int rank);
        logic [63:0] key;
        place_t place;
        forever begin
            key = random_key();
            if (key == 0 || shadow.exists(key) || allowed.exists(key)) begin
                continue;
            end
            place = place_of(key);
            if (rank < 0 || place.rank == rank[1:0]) begin
                return key;
            end
        end
    endfunction

    function automatic logic [63:0] pool_key(int rank);
        logic [63:0] key;
        if (key_pool[rank].size() == 0) begin
            return new_key(rank);
        end
        key = key_pool[rank][$urandom_range(key_pool[rank].size() - 1)];
        return allowed.exists(key) ? new_key(rank) : key;
    endfunction

    function automatic int push_request(logic [1:0] opcode, logic [63:0] key, logic [63:0] value);
        request_t request;
        request.key = key;
        request.value = value;
        request.opcode = opcode;
        request.tag = 14'(new_tag());
        tag_queued[int'(request.tag)] = 1'b1;
        answers.delete(int'(request.tag));
        accept_edge.delete(int'(request.tag));
        host_queue.push_back(request);
        return int'(request.tag);
    endfunction

    function automatic void generate_request();
        int draw;
        int rank;
        logic [1:0] opcode;
        logic [63:0] key;
        int existing;
        draw = $urandom_range(99);
        opcode = draw < mix_get ? OP_GET : draw < mix_get + mix_put ? OP_PUT : OP_DELETE;
        existing = opcode == OP_GET ? existing_get : opcode == OP_PUT ? existing_put : existing_delete;
        if (rank_mode == RANKS_ROTATE) begin
            rank = next_rank;
            next_rank = (next_rank + 1) % 4;
        end else if (rank_mode == RANKS_ONE) begin
            rank = one_rank;
        end else begin
            rank = $urandom_range(3);
        end
        if ($urandom_range(99) < reject_percent) begin
            if ($urandom_range(1) == 0) begin
                void'(push_request(opcode, 64'd0, random_key()));
            end else begin
                void'(push_request(OP_RESERVED, new_key(-1), random_key()));
            end
            return;
        end
        if (recent.size() > 0 && $urandom_range(99) < reuse_percent) begin
            key = recent[$urandom_range(recent.size() - 1)];
        end else if ($urandom_range(99) < existing) begin
            key = pool_key(rank);
        end else begin
            key = new_key(rank);
        end
        recent.push_back(key);
        if (recent.size() > 8) begin
            void'(recent.pop_front());
        end
        void'(push_request(opcode, key, random_key()));
    endfunction

    // Scoreboard
    function automatic void accept_request(request_t request);
        pending_t entry;
        entry.request = request;
        entry.place = place_of(request.key);
        entry.accepted = cycle;
        entry.reject = request.key == 0 || request.opcode == OP_RESERVED;
        pending[int'(request.tag)] = entry;
        accept_edge[int'(request.tag)] = cycle;
        tag_queued.delete(int'(request.tag));
        if (entry.reject) begin
            reject_order.push_back(int'(request.tag));
        end else begin
            bucket_order[{entry.place.rank, entry.place.bucket_a}].push_back(int'(request.tag));
            bucket_order[{entry.place.rank, entry.place.bucket_b}].push_back(int'(request.tag));
        end
        if (request.opcode != OP_RESERVED) begin
            request_count[request.opcode]++;
        end
        accepted_total++;
    endfunction

    // Record what a read returned for every pending request on that bucket
    function automatic void observe_read(int rank, logic [23:0] bucket, logic [1023:0] data);
        bit [25:0] index;
        observation_t seen;
        index = {rank[1:0], bucket};
        if (!bucket_order.exists(index)) begin
            return;
        end
        foreach (bucket_order[index][i]) begin
            int tag;
            int slot;
            tag = bucket_order[index][i];
            if (pending[tag].accepted >= cycle) begin
                continue;
            end
            seen.way = pending[tag].place.bucket_a == bucket ? 1'b0 : 1'b1;
            slot = find_slot(data, pending[tag].request.key);
            seen.found = slot < 0 ? 4'hF : 4'(slot);
            seen.value = slot < 0 ? 64'd0 : slot_value(data, slot);
            slot = find_slot(data, 64'd0);
            seen.first_empty = slot < 0 ? 4'd8 : 4'(slot);
            seen.occupancy = 4'(bucket_occupancy(data));
            observed[tag].push_back(seen);
        end
    endfunction

    function automatic bit seen_way(int tag, logic way, int found, logic [63:0] value, int first_empty, int occupancy);
        if (!observed.exists(tag)) begin
            return 1'b0;
        end
        foreach (observed[tag][i]) begin
            if (observed[tag][i].way == way
                && (found == -2 || observed[tag][i].found == 4'(found < 0 ? 15 : found))
                && (found < 0 || observed[tag][i].value == value)
                && (first_empty < 0 || observed[tag][i].first_empty == 4'(first_empty))
                && (occupancy < 0 || observed[tag][i].occupancy == 4'(occupancy))) begin
                return 1'b1;
            end
        end
        return 1'b0;
    endfunction

    function automatic void remove_order(bit [25:0] index, int tag, string what);
        if (bucket_order[index].size() == 0 || bucket_order[index][0] != tag) begin
            fail($sformatf("tag %0d answered ahead of tag %0d, an older request on bucket %0d of rank %0d (%s)", tag,
                           bucket_order[index].size() ? bucket_order[index][0] : -1, index[23:0], index[25:24], what));
        end
        foreach (bucket_order[index][i]) begin
            if (bucket_order[index][i] == tag) begin
                bucket_order[index].delete(i);
                break;
            end
        end
        if (bucket_order[index].size() == 0) begin
            bucket_order.delete(index);
        end
    endfunction

    function automatic void check_response(response_t response);
        pending_t entry;
        int tag;
        logic [63:0] key;
        bit present;
        logic [63:0] stored;
        string where;
        tag = int'(response.tag);
        responses_total++;
        response_count[response.status]++;
        answers[tag] = response;
        answer_edge[tag] = cycle;
        if (!pending.exists(tag)) begin
            fail($sformatf("response %s with tag %0d matches no pending request", status_name(response.status), tag));
            return;
        end
        entry = pending[tag];
        key = entry.request.key;
        where = $sformatf("tag %0d %s key %h", tag, opcode_name(entry.request.opcode), key);
        if (cycle - entry.accepted > max_latency) begin
            max_latency = cycle - entry.accepted;
        end

        // Reject answers
        if (entry.reject) begin
            if (reject_order.size() == 0 || reject_order[0] != tag) begin
                fail($sformatf("%s: REJECT answered out of request order", where));
            end
            foreach (reject_order[i]) begin
                if (reject_order[i] == tag) begin
                    reject_order.delete(i);
                    break;
                end
            end
            if (response != {64'd0, response.tag, ST_REJECT, 2'd0, 1'b0, 3'd0, 5'd0, 4'd0}) begin
                fail($sformatf("%s: expected REJECT with all fields 0, got %s value %h rank %0d way %0d slot %0d kicks %0d occupancy %0d",
                               where, status_name(response.status), response.value, response.rank, response.way, response.slot,
                               response.kicks, response.occupancy));
            end
            pending.delete(tag);
            return;
        end

        // Order among requests that share a bucket
        remove_order({entry.place.rank, entry.place.bucket_a}, tag, "bucket A");
        remove_order({entry.place.rank, entry.place.bucket_b}, tag, "bucket B");
        if (response.rank != entry.place.rank) begin
            fail($sformatf("%s: rank %0d, expected %0d", where, response.rank, entry.place.rank));
        end

        // Status and value against the shadow map
        present = shadow.exists(key);
        stored = present ? shadow[key] : 64'd0;
        case (entry.request.opcode)
            OP_GET: begin
                if (present && (response.status != ST_HIT || response.value != stored)) begin
                    fail($sformatf("%s: expected HIT %h, got %s %h", where, stored, status_name(response.status), response.value));
                end
                if (!present && (response.status != ST_MISS || response.value != 0)) begin
                    fail($sformatf("%s: expected MISS, got %s %h", where, status_name(response.status), response.value));
                end
            end
            OP_DELETE: begin
                if (present && (response.status != ST_DELETED || response.value != stored)) begin
                    fail($sformatf("%s: expected DELETED %h, got %s %h", where, stored, status_name(response.status), response.value));
                end
                if (!present && (response.status != ST_MISS || response.value != 0)) begin
                    fail($sformatf("%s: expected MISS, got %s %h", where, status_name(response.status), response.value));
                end
                if (response.status == ST_DELETED) begin
                    shadow.delete(key);
                end
            end
            default: begin
                if (present && (response.status != ST_UPDATED || response.value != stored)) begin
                    fail($sformatf("%s: expected UPDATED %h, got %s %h", where, stored, status_name(response.status), response.value));
                end
                if (!present) begin
                    new_key_puts++;
                    if (!(response.status inside {ST_INSERTED, ST_FULL, ST_BUSY}) || response.value != 0) begin
                        fail($sformatf("%s: expected INSERTED, FULL or BUSY, got %s %h", where, status_name(response.status), response.value));
                    end
                end
                if (response.status inside {ST_UPDATED, ST_INSERTED}) begin
                    shadow[key] = entry.request.value;
                    if (!present) begin
                        key_pool[entry.place.rank].push_back(key);
                    end
                end
            end
        endcase

        // Placement fields against the buckets that the block read
        if (response.kicks == 0 && !(response.status inside {ST_FULL, ST_BUSY})) begin
            if (!seen_way(tag, 1'b0, -2, 0, -1, int'(response.occupancy))) begin
                fail($sformatf("%s: occupancy %0d matches no read of bucket A %0d", where, response.occupancy, entry.place.bucket_a));
            end
            case (response.status)
                ST_HIT, ST_UPDATED, ST_DELETED: begin
                    if (!seen_way(tag, response.way, int'(response.slot), response.value, -1, -1)) begin
                        fail($sformatf("%s: %s at way %0d slot %0d matches no read of that bucket", where,
                                       status_name(response.status), response.way, response.slot));
                    end
                    if (response.way && !seen_way(tag, 1'b0, -1, 0, -1, -1)) begin
                        fail($sformatf("%s: found in bucket B, but no read of bucket A lacked the key", where));
                    end
                end
                ST_MISS: begin
                    if (response.way != 0 || response.slot != 0 || !seen_way(tag, 1'b0, -1, 0, -1, -1)
                        || !seen_way(tag, 1'b1, -1, 0, -1, -1)) begin
                        fail($sformatf("%s: MISS with way %0d slot %0d, or the key was in every read of its buckets", where,
                                       response.way, response.slot));
                    end
                end
                ST_INSERTED: begin
                    if (!seen_way(tag, response.way, -1, 0, int'(response.slot), -1)) begin
                        fail($sformatf("%s: INSERTED at way %0d slot %0d, not the first empty slot of any read of that bucket",
                                       where, response.way, response.slot));
                    end
                    if (response.way && !seen_way(tag, 1'b0, -1, 0, -1, 8)) begin
                        fail($sformatf("%s: INSERTED in bucket B although no read found bucket A full", where));
                    end
                end
                default: ;
            endcase
        end else begin
            chain_answers++;
            kicks_total += response.kicks;
            if (response.way != 0 || response.occupancy != 8 || response.slot != 0 || response.kicks == 0
                || response.kicks > MAX_KICKS || (response.status == ST_FULL && response.kicks != MAX_KICKS)
                || !(response.status inside {ST_INSERTED, ST_FULL, ST_BUSY})) begin
                fail($sformatf("%s: chain answer %s with way %0d slot %0d kicks %0d occupancy %0d", where,
                               status_name(response.status), response.way, response.slot, response.kicks, response.occupancy));
            end
            if (!seen_way(tag, 1'b0, -1, 0, -1, 8) || !seen_way(tag, 1'b1, -1, 0, -1, 8)) begin
                fail($sformatf("%s: handed to a chain, but no reads found both buckets full without the key", where));
            end
        end
        pending.delete(tag);
        observed.delete(tag);
    endfunction

    // Requests in flight at a core reset get no response, and their keys may hold any state that they could leave
    function automatic void lose_pending();
        foreach (pending[tag]) begin
            logic [63:0] key;
            key_state_t state;
            if (pending[tag].reject || pending[tag].request.opcode == OP_GET) begin
                continue;
            end
            key = pending[tag].request.key;
            if (!allowed.exists(key)) begin
                state.present = shadow.exists(key);
                state.value = state.present ? shadow[key] : 64'd0;
                allowed[key].push_back(state);
            end
            state.present = pending[tag].request.opcode == OP_PUT;
            state.value = state.present ? pending[tag].request.value : 64'd0;
            allowed[key].push_back(state);
            if (state.present) begin
                key_pool[pending[tag].place.rank].push_back(key);
            end
        end
        lost_requests += pending.size();
        pending.delete();
        bucket_order.delete();
        reject_order.delete();
        observed.delete();
        host_queue.delete();
        tag_queued.delete();
        traffic_left = 0;
        recent.delete();
        request_count = '{default: 0};
        response_count = '{default: 0};
        kicks_total = 0;
    endfunction

    // Pass-through stimulus and check
    int pt_percent = 25;
    int pt_driven = 0;
    logic pt_valid_history [4] = '{default: '0};
    logic [575:0] pt_data_history [4] = '{default: '0};
    int pt_beats = 0;

    // Idle watch over a register access
    // A cycle with no rank request offered and no accepted request unanswered is one in which the block may be idle.
    // The watch opens at the launch edge, before reg_req rises, so a STATUS that lags its cycle is never flagged.
    bit access_open = 1'b0;
    bit idle_cycle_seen = 1'b0;
    logic [3:0] busy_ranks = '0;
    int busy_pending = 0;

    function automatic void watch_idle();
        logic [3:0] offered;
        for (int r = 0; r < 4; r++) begin
            offered[r] = rank_req_valid[r] === 1'b1;
        end
        if (offered == 0 && (pending.size() == 0 || !rst_n)) begin
            idle_cycle_seen = 1'b1;
        end
        busy_ranks |= offered;
        busy_pending = pending.size() > busy_pending ? pending.size() : busy_pending;
    endfunction

    // Run the ports, models and checks of each clk edge in a fixed order
    logic host_rsp_valid_prev = 1'b0;
    logic host_rsp_ready_prev = 1'b0;
    logic [95:0] host_rsp_data_prev = '0;

    task automatic rank_edge(int r);
        logic [25:0] address;
        logic [23:0] bucket;
        bit offered;
        logic [286:0] request;
        offered = rank_req_valid[r] === 1'b1;
        request = {rank_req_write[r], rank_req_addr[r], rank_req_wdata[r], rank_req_wstrb[r]};
        address = rank_req_addr[r];
        bucket = address[25:2];

        // Rank port rules
        if (checks_on) begin
            if (offered_prev[r] && !offered && !block_resetting) begin
                fail($sformatf("rank %0d withdrew a request that was not taken", r));
            end
            if (offered_prev[r] && offered && request != request_prev[r] && !block_resetting) begin
                fail($sformatf("rank %0d changed a request that was not taken", r));
            end
            if (offered && !offered_prev[r] && core_low_edges >= 5) begin
                fail($sformatf("rank %0d offered a new request during a core reset", r));
            end
            if (core_low_edges >= 5 && rank_rd_ready[r] !== 1'b0) begin
                fail($sformatf("rank %0d rd_ready is not low during a core reset", r));
            end
            if (rst_n && core_high_edges >= 9 && rank_rd_ready[r] !== 1'b1) begin
                fail($sformatf("rank %0d rd_ready is low %0d cycles after the core reset", r, core_high_edges));
            end
        end
        offered_prev[r] = offered && !rank_req_ready[r];
        request_prev[r] = request;

        // Beat transfer
        if (rank_rd_valid[r] && rank_rd_ready[r] === 1'b1) begin
            beat_t beat;
            beat = beats[r].pop_front();
            if (window_from_edge != 0 && window_to_edge == 0) begin
                window_beats[r]++;
            end
            if (beat.last) begin
                last_beat_edge[r] = cycle;
                last_beat_bucket[r] = beat.bucket;
            end
        end

        // Request transfer
        if (offered && rank_req_ready[r]) begin
            if (bucket >= (25'd1 << cfg_table_bits)) begin
                fail($sformatf("rank %0d request to bucket %0d, outside a table of %0d bits", r, bucket, cfg_table_bits));
            end
            if (rank_req_write[r]) begin
                logic [255:0] data;
                logic [1023:0] content;
                data = rank_req_wdata[r];
                if (!(rank_req_wstrb[r] inside {4'b0011, 4'b1100}) || data[127:0] != data[255:128]) begin
                    fail($sformatf("rank %0d slot write with strobes %b and halves %h, %h", r, rank_req_wstrb[r],
                                   data[255:128], data[127:0]));
                end
                content = bucket_data(r, bucket);
                for (int word = 0; word < 4; word++) begin
                    if (rank_req_wstrb[r][word]) begin
                        content[256 * address[1:0] + 64 * word +: 64] = data[64 * word +: 64];
                    end
                end
                memory[{r[1:0], bucket}] = content;
                write_count[r]++;
            end else begin
                logic [1023:0] content;
                longint first;
                if (address[1:0] != 2'b00) begin
                    fail($sformatf("rank %0d bucket read at beat %0d", r, address[1:0]));
                end
                content = bucket_data(r, bucket);
                observe_read(r, bucket, content);
                first = cycle + read_latency > tail_due[r] + 1 ? cycle + read_latency : tail_due[r] + 1;
                for (int beat = 0; beat < 4; beat++) begin
                    beat_t entry;
                    entry.due = first + beat;
                    entry.data = content[256 * beat +: 256];
                    entry.last = beat == 3;
                    entry.bucket = bucket;
                    beats[r].push_back(entry);
                end
                tail_due[r] = first + 3;
                read_count[r]++;
                read_log[r].push_back(bucket);
                if (read_edges_on) begin
                    read_edges[r][bucket].push_back(cycle);
                end
            end
        end

        // Drive the next cycle
        if (dram_in_reset) begin
            beats[r].delete();
            tail_due[r] = 0;
        end
        if (beats[r].size() > 0 && beats[r][0].due <= cycle + 1) begin
            rank_rd_valid[r] <= 1'b1;
            rank_rd_data[r] <= beats[r][0].data;
        end else begin
            rank_rd_valid[r] <= 1'b0;
        end
        rank_req_ready[r] <= !dram_in_reset && !req_hold_low[r] && $urandom_range(99) >= req_stall_percent;
    endtask

    task automatic host_edge();
        // Response port rules
        if (checks_on) begin
            // An offered response may be withdrawn only by a core reset, at any edge after rst_n falls
            if (host_rsp_valid_prev && !host_rsp_ready_prev && core_low_edges == 0
                && (host_rsp_valid !== 1'b1 || host_rsp_data != host_rsp_data_prev)) begin
                fail("host_rsp changed before the host took it");
            end
            if (core_low_edges >= 5 && (host_req_ready !== 1'b0 || host_rsp_valid !== 1'b0)) begin
                fail("host_req_ready or host_rsp_valid is high during a core reset");
            end
        end
        host_rsp_valid_prev = host_rsp_valid === 1'b1;
        host_rsp_ready_prev = host_rsp_ready;
        host_rsp_data_prev = host_rsp_data;

        // Request and response transfers
        if (host_req_valid && host_req_ready === 1'b1) begin
            accept_request(host_queue.pop_front());
        end
        if (checks_on && host_rsp_valid === 1'b1 && host_rsp_ready) begin
            check_response(host_rsp_data);
            if (responses_total == window_from) begin
                window_from_edge = cycle;
            end
            if (responses_total == window_to) begin
                window_to_edge = cycle;
            end
        end

        // Offer the next request
        if (host_queue.size() == 0 && traffic_left > 0) begin
            generate_request();
            traffic_left--;
        end
        if (host_queue.size() > 0) begin
            host_req_valid <= 1'b1;
            host_req_data <= host_queue[0];
        end else begin
            host_req_valid <= 1'b0;
        end
        host_rsp_ready <= $urandom_range(99) >= rsp_stall_percent;
    endtask

    task automatic pass_through_edge();
        int slot;
        if (pt_driven >= 3) begin
            slot = int'((cycle - 3) % 4);
            if (pt_out_valid !== pt_valid_history[slot]
                || (pt_valid_history[slot] && pt_out_data !== pt_data_history[slot])) begin
                fail($sformatf("pass-through out (valid %b) differs from the input of two edges before (valid %b)", pt_out_valid,
                               pt_valid_history[slot]));
            end
            pt_beats += pt_valid_history[slot] ? 1 : 0;
        end
        slot = int'(cycle % 4);
        pt_valid_history[slot] = $urandom_range(99) < pt_percent;
        if (pt_valid_history[slot]) begin
            for (int word = 0; word < 18; word++) begin
                pt_data_history[slot][32 * word +: 32] = $urandom;
            end
        end else begin
            pt_data_history[slot] = pt_data_history[(slot + 3) % 4];
        end
        pt_in_valid <= pt_valid_history[slot];
        pt_in_data <= pt_data_history[slot];
        pt_driven++;
    endtask

    always @(posedge clk) begin
        cycle = cycle + 1;
        if (rst_n) begin
            core_high_edges++;
            core_low_edges = 0;
        end else begin
            core_low_edges++;
            core_high_edges = 0;
        end
        if (access_open) begin
            watch_idle();
        end
        for (int r = 0; r < 4; r++) begin
            rank_edge(r);
        end
        host_edge();
        pass_through_edge();
        if (core_low_edges == 5) begin
            lose_pending();
        end
        if (checks_on && rst_n && cycle % 64 == 0) begin
            foreach (pending[tag]) begin
                if (cycle - pending[tag].accepted == latency_bound + (cycle % 64)) begin
                    fail($sformatf("tag %0d %s unanswered after %0d cycles", tag, opcode_name(pending[tag].request.opcode),
                                   latency_bound));
                end
            end
        end
        -> tick;
    end

    // Register port
    logic reg_ack_seen = 1'b0;
    logic [31:0] reg_rdata_seen = '0;
    logic reg_ack_prev = 1'b0;
    int register_accesses = 0;

    // Register port state when mgmt_rst_n last fell
    bit access_at_reset = 1'b0;
    bit ack_at_reset = 1'b0;
    int reset_ack_rises = 0;
    bit reset_ack_seen = 1'b0;
    int reset_cut_acked = 0;
    logic [31:0] reset_ack_data = '0;

    function automatic void mark_mgmt_reset();
        mgmt_resets++;
        access_at_reset = access_open;
        ack_at_reset = reg_ack_seen;
        reset_ack_rises = 0;
        reset_ack_seen = 1'b0;
    endfunction

    always @(posedge mgmt_clk) begin
        mgmt_cycle = mgmt_cycle + 1;
        if (mgmt_rst_n) begin
            mgmt_low_edges = 0;
        end else begin
            mgmt_low_edges++;
        end
        reg_ack_seen = reg_ack === 1'b1;
        reg_rdata_seen = reg_rdata;

        // The port follows the reset within 4 edges, and an acknowledge given there is for the open access
        if (mgmt_low_edges >= 1 && mgmt_low_edges <= 4 && reg_ack_seen) begin
            if (!reset_ack_seen) begin
                reset_ack_data = reg_rdata;
            end
            reset_ack_seen = 1'b1;
        end
        if (checks_on) begin
            if (mgmt_low_edges >= 5 && reg_ack !== 1'b0) begin
                fail($sformatf("reg_ack is high at mgmt_clk edge %0d of a management reset", mgmt_low_edges));
            end
            if (reg_ack_seen && !reg_ack_prev && mgmt_low_edges >= 1) begin
                reset_ack_rises++;
                if (!access_at_reset || ack_at_reset || reset_ack_rises > 1) begin
                    fail($sformatf("reg_ack rose at mgmt_clk edge %0d of a management reset for no access open when it fell",
                                   mgmt_low_edges));
                end
            end else if (reg_ack_seen && !reg_ack_prev && !access_open) begin
                fail("reg_ack rose with no access open");
            end
        end
        reg_ack_prev = reg_ack_seen;
        -> mgmt_tick;
    end

    // Make every register access from one process, so that its code is built once
    bit call_reg = 1'b0;
    bit call_reg_abandoned = 1'b0;
    bit call_reg_write = '0;
    logic [7:0] call_reg_address = '0;
    logic [31:0] call_reg_data = '0;
    logic [31:0] call_reg_result = '0;
    int reg_calls_done = 0;
    bit reg_busy = 1'b0;

    // Drive an access as the pins see it after the launch edge: reg_req at 0.7 ns, the direction, address and data at
    // 4.7 to 4.9 ns, holding the last access's values until then. Both lie within the 5 ns budget of the reg_ inputs.
    task automatic launch_access(bit write, logic [7:0] address, logic [31:0] data);
        #0.7;
        reg_req = 1'b1;
        #(4.0 + $urandom_range(200) / 1000.0);
        reg_write = write;
        reg_addr = address;
        reg_wdata = data;
    endtask

    initial forever begin
        int waited;
        int resets_before;
        realtime started;
        wait (call_reg);
        @(mgmt_tick);
        resets_before = core_resets + mgmt_resets;
        started = $realtime;
        access_open = 1'b1;
        idle_cycle_seen = 1'b0;
        busy_ranks = '0;
        busy_pending = 0;
        launch_access(call_reg_write, call_reg_address, call_reg_data);
        waited = 0;
        do begin
            @(mgmt_tick);
            waited++;
        end while (!reg_ack_seen && waited < 4000 && mgmt_rst_n);
        call_reg_result = reg_rdata_seen;
        call_reg_abandoned = 1'b0;

        // Check STATUS.idle against the watch
        if (reg_ack_seen && !call_reg_write && call_reg_address[7:2] == REG_STATUS[7:2] && reg_rdata_seen[0] === 1'b1
            && !idle_cycle_seen) begin
            fail($sformatf("STATUS.idle read 1, but in every cycle of the read a request waited for a rank port (ranks %b) or a request was unanswered (%0d)",
                           busy_ranks, busy_pending));
        end
        if (!mgmt_rst_n) begin
            // The master is reset with the port, so the access is abandoned
            call_reg_abandoned = 1'b1;
            call_reg_result = 'x;
        end else if (!reg_ack_seen) begin
            fail($sformatf("register access to 0x%02h got no reg_ack", call_reg_address));
        end else if (waited > 9 && core_resets + mgmt_resets == resets_before && rst_n && mgmt_rst_n
                     && started - core_release_time > 4 * MGMT_PERIOD_NS) begin
            fail($sformatf("reg_ack came %0d mgmt_clk cycles after reg_req", waited - 1));
        end
        reg_req <= 1'b0;
        waited = 0;
        do begin
            @(mgmt_tick);
            waited++;
        end while (reg_ack_seen && waited < 4000);
        if (reg_ack_seen && !call_reg_abandoned) begin
            fail($sformatf("reg_ack stayed high after reg_req fell (0x%02h)", call_reg_address));
        end
        access_open = 1'b0;
        register_accesses++;
        call_reg = 1'b0;
        reg_calls_done++;
    end

    task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] data, output logic [31:0] result);
        int ticket;
        while (reg_busy) begin
            @(mgmt_tick);
        end
        reg_busy = 1'b1;
        call_reg_write = write;
        call_reg_address = address;
        call_reg_data = data;
        ticket = reg_calls_done;
        call_reg = 1'b1;
        wait (reg_calls_done != ticket);
        result = call_reg_result;
        reg_busy = 1'b0;
    endtask

    task automatic reg_read(input logic [7:0] address, output logic [31:0] result);
        reg_access(1'b0, address, 32'd0, result);
    endtask

    task automatic reg_write_word(input logic [7:0] address, input logic [31:0] data);
        logic [31:0] ignored;
        reg_access(1'b1, address, data, ignored);
    endtask

    task automatic reg_expect(input logic [7:0] address, input logic [31:0] expected, input string what);
        logic [31:0] value;
        reg_read(address, value);
        if (value !== expected) begin
            fail($sformatf("%s: register 0x%02h reads %h, expected %h", what, address, value, expected));
        end
    endtask

    // Resets
    // Assert rst_n at a random point of a cycle and release it after cycles rising edges
    task automatic core_reset(int cycles, bit aligned);
        @(tick);
        if (aligned) begin
            rst_n <= 1'b0;
        end else begin
            #(period_ns * ($urandom_range(90) + 5) / 100.0);
            rst_n = 1'b0;
        end
        core_resets++;
        repeat (cycles) @(tick);
        rst_n <= 1'b1;
        core_release_time = $realtime;
    endtask

    task automatic mgmt_reset(int cycles, bit aligned);
        @(mgmt_tick);
        if (aligned) begin
            mgmt_rst_n <= 1'b0;
        end else begin
            #(MGMT_PERIOD_NS * ($urandom_range(90) + 5) / 100.0);
            mgmt_rst_n = 1'b0;
        end
        mark_mgmt_reset();
        repeat (cycles) @(mgmt_tick);
        mgmt_rst_n <= 1'b1;
        mgmt_release_time = $realtime;
    endtask

    // Assert both resets together and reset the DRAM model with them, which empties the table unless keep_table is
    // set. The management reset is released first and the core reset core_cycles clk edges later.
    task automatic block_reset(int mgmt_cycles, int core_cycles = 1, bit keep_table = 1'b0);
        @(mgmt_tick);
        rst_n = 1'b0;
        mgmt_rst_n = 1'b0;
        dram_in_reset = 1'b1;
        block_resetting = 1'b1;
        core_resets++;
        mark_mgmt_reset();
        repeat (mgmt_cycles) @(mgmt_tick);
        mgmt_rst_n <= 1'b1;
        repeat (core_cycles) @(tick);
        rst_n <= 1'b1;
        core_release_time = $realtime;
        mgmt_release_time = $realtime;
        dram_in_reset = 1'b0;
        if (!keep_table) begin
            memory.delete();
            shadow.delete();
            allowed.delete();
            for (int r = 0; r < 4; r++) begin
                key_pool[r].delete();
            end
        end
        cfg_seed_a = SEED_A_RESET;
        cfg_seed_b = SEED_B_RESET;
        cfg_table_bits = TABLE_BITS_RESET;
        repeat (2) @(tick);
        block_resetting = 1'b0;
        note($sformatf("block reset of %0d mgmt_clk cycles released, the core reset %0d clk cycles later%s", mgmt_cycles,
                       core_cycles, keep_table ? ", table kept" : ""));
    endtask

    // Table set-up and audit
    function automatic void clear_table();
        memory.delete();
        shadow.delete();
        allowed.delete();
        for (int r = 0; r < 4; r++) begin
            key_pool[r].delete();
        end
        recent.delete();
    endfunction

    function automatic bit place_backdoor(logic [63:0] key, logic [63:0] value);
        place_t place;
        int slot;
        place = place_of(key);
        for (int way = 0; way < 2; way++) begin
            logic [23:0] bucket;
            bucket = way == 0 ? place.bucket_a : place.bucket_b;
            slot = find_slot(bucket_data(place.rank, bucket), 64'd0);
            if (slot >= 0) begin
                store_slot(place.rank, bucket, slot, key, value);
                shadow[key] = value;
                key_pool[place.rank].push_back(key);
                return 1'b1;
            end
        end
        return 1'b0;
    endfunction

    function automatic void fill_table_body(int percent);
        int wanted;
        int placed;
        int tries;
        wanted = 4 * SLOTS * (1 << cfg_table_bits) * percent / 100;
        placed = 0;
        tries = 0;
        while (placed < wanted && tries < 40 * wanted) begin
            if (place_backdoor(new_key(-1), random_key())) begin
                placed++;
            end
            tries++;
        end
        note($sformatf("table of %0d bits preloaded with %0d pairs (%0d%% of the slots)", cfg_table_bits, placed,
                       100 * placed / (4 * SLOTS * (1 << cfg_table_bits))));
    endfunction

    // Directed chain set-up. Bucket numbers in avoided are kept out of later choices on every rank.
    bit avoided [logic [23:0]];
    logic [63:0] refused_puts [$];

    function automatic void store_key(int rank, logic [23:0] bucket, int slot, logic [63:0] key);
        logic [63:0] value;
        value = random_key();
        store_slot(rank, bucket, slot, key, value);
        shadow[key] = value;
        key_pool[rank].push_back(key);
    endfunction

    // Find a new key of the rank with one bucket at bucket, and with avoid set its other bucket outside avoided
    function automatic logic [63:0] key_with_bucket(int rank, logic [23:0] bucket, bit avoid);
        for (int tries = 0; tries < 200000; tries++) begin
            logic [63:0] key;
            place_t place;
            key = new_key(rank);
            place = place_of(key);
            if (place.bucket_a == bucket && !(avoid && avoided.exists(place.bucket_b))) begin
                return key;
            end
            if (place.bucket_b == bucket && !(avoid && avoided.exists(place.bucket_a))) begin
                return key;
            end
        end
        fail($sformatf("no key found for bucket %0d of rank %0d", bucket, rank));
        return 64'd0;
    endfunction

    // Fill every bucket of the rank, each new key in whichever of its buckets has room
    function automatic void fill_rank(int rank);
        int free;
        free = SLOTS * (1 << cfg_table_bits);
        for (int bucket = 0; bucket < (1 << cfg_table_bits); bucket++) begin
            free -= bucket_occupancy(bucket_data(rank, 24'(bucket)));
        end
        for (int tries = 0; tries < 200000 && free > 0; tries++) begin
            logic [63:0] key;
            place_t place;
            key = new_key(rank);
            place = place_of(key);
            for (int way = 0; way < 2; way++) begin
                logic [23:0] bucket;
                int slot;
                bucket = way == 0 ? place.bucket_a : place.bucket_b;
                slot = find_slot(bucket_data(rank, bucket), 64'd0);
                if (slot >= 0) begin
                    store_key(rank, bucket, slot, key);
                    free--;
                    break;
                end
            end
        end
        if (free > 0) begin
            fail($sformatf("%0d slots of rank %0d left empty", free, rank));
        end
    endfunction

    function automatic void fill_bucket(int rank, logic [23:0] bucket);
        for (int slot = 0; slot < SLOTS; slot++) begin
            if (slot_key(bucket_data(rank, bucket), slot) == 64'd0) begin
                store_key(rank, bucket, slot, key_with_bucket(rank, bucket, 1'b0));
            end
        end
    endfunction

    // Set up PUTs of new keys whose buckets are full and whose victim in slot 0 of bucket A has bucket B as its
    // other bucket, so that each chain is refused at its first lock and holds only its own two entries
    function automatic void refused_chains(int count, int ranks);
        logic [63:0] first [bit [49:0]];
        int tries;
        refused_puts.delete();
        tries = 0;
        while (refused_puts.size() < count && tries < 200000) begin
            logic [63:0] key;
            place_t place;
            bit [49:0] pair;
            tries++;
            key = random_key();
            if (key == 0 || shadow.exists(key) || allowed.exists(key)) begin
                continue;
            end
            place = place_of(key);
            if (int'(place.rank) >= ranks || avoided.exists(place.bucket_a) || avoided.exists(place.bucket_b)) begin
                continue;
            end
            pair = {place.rank, place.bucket_a < place.bucket_b ? {place.bucket_a, place.bucket_b} : {place.bucket_b, place.bucket_a}};
            if (!first.exists(pair)) begin
                first[pair] = key;
                continue;
            end
            store_key(int'(place.rank), place.bucket_a, 0, first[pair]);
            fill_bucket(int'(place.rank), place.bucket_a);
            fill_bucket(int'(place.rank), place.bucket_b);
            avoided[place.bucket_a] = 1'b1;
            avoided[place.bucket_b] = 1'b1;
            refused_puts.push_back(key);
            first.delete(pair);
        end
        if (refused_puts.size() < count) begin
            fail($sformatf("found only %0d of %0d keys for refused chains", refused_puts.size(), count));
        end
    endfunction

    // Set up a PUT whose chain moves the key in slot 0 of bucket A to its other bucket (chain_second). With kicks
    // above 1 that bucket is full and its slot 1 key (chain_mover) moves on, and so on: kick n takes slot n mod 8 of
    // a full bucket, until the last key moves to an empty bucket, so the chain ends INSERTED after that many kicks.
    logic [23:0] chain_second = '0;
    logic [63:0] chain_mover = '0;

    function automatic logic [63:0] kick_chain(int rank, int kicks);
        logic [63:0] key;
        logic [63:0] victim;
        logic [23:0] bucket;
        place_t place;
        do begin
            key = new_key(rank);
            place = place_of(key);
        end while (avoided.exists(place.bucket_a) || avoided.exists(place.bucket_b));
        avoided[place.bucket_a] = 1'b1;
        avoided[place.bucket_b] = 1'b1;
        victim = key_with_bucket(rank, place.bucket_a, 1'b1);
        chain_second = place_of(victim).bucket_a == place.bucket_a ? place_of(victim).bucket_b : place_of(victim).bucket_a;
        avoided[chain_second] = 1'b1;
        store_key(rank, place.bucket_a, 0, victim);
        fill_bucket(rank, place.bucket_a);
        fill_bucket(rank, place.bucket_b);
        chain_mover = 64'd0;
        bucket = chain_second;
        for (int kick = 1; kick < kicks; kick++) begin
            logic [63:0] mover;
            mover = key_with_bucket(rank, bucket, 1'b1);
            avoided[place_of(mover).bucket_a] = 1'b1;
            avoided[place_of(mover).bucket_b] = 1'b1;
            store_key(rank, bucket, kick % SLOTS, mover);
            fill_bucket(rank, bucket);
            if (kick == 1) begin
                chain_mover = mover;
            end
            bucket = place_of(mover).bucket_a == bucket ? place_of(mover).bucket_b : place_of(mover).bucket_a;
        end
        return key;
    endfunction

    // Every key of the shadow map is in exactly one of its buckets with its value, and nothing else is stored
    function automatic void audit_body(string where);
        int stored;
        int bad;
        stored = 0;
        bad = 0;
        foreach (memory[index]) begin
            stored += bucket_occupancy(memory[index]);
        end
        foreach (shadow[key]) begin
            place_t place;
            int found;
            logic [1023:0] content;
            place = place_of(key);
            found = 0;
            for (int way = 0; way < 2; way++) begin
                content = bucket_data(place.rank, way == 0 ? place.bucket_a : place.bucket_b);
                for (int slot = 0; slot < SLOTS; slot++) begin
                    if (slot_key(content, slot) == key) begin
                        found++;
                        if (slot_value(content, slot) != shadow[key]) begin
                            fail($sformatf("audit %s: key %h holds %h, expected %h", where, key, slot_value(content, slot),
                                           shadow[key]));
                            bad++;
                        end
                    end
                end
            end
            if (found != 1) begin
                fail($sformatf("audit %s: key %h found %0d times in its buckets %0d and %0d of rank %0d", where, key, found,
                               place.bucket_a, place.bucket_b, place.rank));
                bad++;
            end
            if (bad > 5) begin
                break;
            end
        end
        if (stored != shadow.size()) begin
            fail($sformatf("audit %s: %0d slots are in use, but %0d pairs are stored", where, stored, shadow.size()));
        end
        if (allowed.size() != 0) begin
            fail($sformatf("audit %s: %0d keys still unresolved", where, allowed.size()));
        end
        $display("[%0d] %s: audit %s: %0d pairs in place", cycle, test_name, where, shadow.size());
    endfunction

    // Settle the keys of requests lost in a core reset from what the table holds now
    function automatic void resolve_lost_body();
        foreach (allowed[key]) begin
            place_t place;
            key_state_t state;
            int found;
            bit legal;
            logic [1023:0] content;
            place = place_of(key);
            found = 0;
            state = '0;
            for (int way = 0; way < 2; way++) begin
                content = bucket_data(place.rank, way == 0 ? place.bucket_a : place.bucket_b);
                for (int slot = 0; slot < SLOTS; slot++) begin
                    if (slot_key(content, slot) == key) begin
                        found++;
                        state.present = 1'b1;
                        state.value = slot_value(content, slot);
                    end
                end
            end
            legal = 1'b0;
            foreach (allowed[key][i]) begin
                if (allowed[key][i] == state) begin
                    legal = 1'b1;
                end
            end
            if (found > 1 || !legal) begin
                fail($sformatf("key %h of a request lost in a reset is stored %0d times (value %h), a state that no prefix of its requests leaves",
                               key, found, state.value));
            end
            if (state.present) begin
                shadow[key] = state.value;
            end else begin
                shadow.delete(key);
            end
        end
        allowed.delete();
    endfunction

    // Wait until every request is answered and the block reports idle
    task automatic quiesce_body(string where);
        logic [31:0] status;
        int waited;
        waited = 0;
        while ((traffic_left > 0 || host_queue.size() > 0 || pending.size() > 0) && waited < 200000) begin
            @(tick);
            waited++;
        end
        if (pending.size() > 0 || host_queue.size() > 0) begin
            fail($sformatf("%s: %0d requests still unanswered", where, pending.size() + host_queue.size()));
        end
        for (int poll = 0; poll < 100; poll++) begin
            reg_read(REG_STATUS, status);
            if (status[0]) begin
                if (status[28:8] != 0) begin
                    fail($sformatf("%s: STATUS %h is idle but shows lock entries, waiting requests or chains", where, status));
                end
                return;
            end
        end
        fail($sformatf("%s: STATUS.idle stays 0 (STATUS %h)", where, status));
    endtask

    task automatic wait_answers(int timeout);
        int waited;
        waited = 0;
        while ((host_queue.size() > 0 || pending.size() > 0) && waited < timeout) begin
            @(tick);
            waited++;
        end
    endtask

    task automatic configure_body(logic [31:0] seed_a, logic [31:0] seed_b, int table_bits);
        quiesce_body("configure");
        reg_write_word(REG_CONTROL, 32'h0);
        quiesce_body("configure");
        reg_write_word(REG_SEED_A, seed_a);
        reg_write_word(REG_SEED_B, seed_b);
        reg_write_word(REG_TABLE_BITS, table_bits);
        reg_write_word(REG_CONTROL, 32'h1);
        cfg_seed_a = seed_a;
        cfg_seed_b = seed_b;
        cfg_table_bits = table_bits;
        clear_table();
    endtask

    task automatic run_traffic(int count);
        traffic_left = count;
        while (traffic_left > 0) begin
            @(tick);
        end
    endtask

    task automatic check_counters_body(string where);
        logic [31:0] value;
        for (int opcode = 0; opcode < 3; opcode++) begin
            reg_read(8'(REG_COUNT_GET + 4 * opcode), value);
            if (value != request_count[opcode]) begin
                fail($sformatf("%s: request counter %s reads %0d, the bench counted %0d", where, opcode_name(2'(opcode)), value,
                               request_count[opcode]));
            end
        end
        for (int status = 0; status < 8; status++) begin
            reg_read(8'(REG_COUNT_HIT + 4 * status), value);
            if (value != response_count[status]) begin
                fail($sformatf("%s: response counter %s reads %0d, the bench counted %0d", where, status_name(3'(status)), value,
                               response_count[status]));
            end
        end
        reg_read(REG_COUNT_KICKS, value);
        if (value != kicks_total) begin
            fail($sformatf("%s: COUNT_KICKS reads %0d, the chain answers add up to %0d", where, value, kicks_total));
        end
        reg_read(REG_COUNT_LOCK_WAIT, value);
        if (value > accepted_total) begin
            fail($sformatf("%s: COUNT_LOCK_WAIT reads %0d, more than the requests", where, value));
        end
        note($sformatf("%s: counters agree (GET %0d, PUT %0d, DELETE %0d, lock waits %0d)", where, request_count[0],
                       request_count[1], request_count[2], value));
    endtask

    // Vectors from the reference model
    logic [255:0] hash_vectors [0:1023];
    logic [255:0] chain_cases [0:4095];

    task automatic check_hash_vectors();
        int count;
        count = 0;
        for (int i = 0; i < 1024; i++) begin
            logic [255:0] vector;
            place_t place;
            vector = hash_vectors[i];
            if (vector == 0) begin
                break;
            end
            place = key_place(vector[255:192], vector[191:160], vector[159:128], int'(vector[127:96]));
            if (place.rank != vector[65:64] || place.bucket_a != vector[55:32] || place.bucket_b != vector[23:0]) begin
                fail($sformatf("bench hash of key %h differs from the model's", vector[255:192]));
            end
            count++;
        end
        if (count < 100) begin
            fail($sformatf("only %0d hash vectors were read", count));
        end
        note($sformatf("bench hash agrees with %0d model vectors", count));
    endtask

    // Load one chain case into the table and find its PUT record
    int case_put = '0;
    int case_race = '0;
    logic [127:0] case_expect [bit [28:0]];

    task automatic load_case_body(int number);
        int table_bits;
        case_put = -1;
        case_race = -1;
        case_expect.delete();
        table_bits = -1;
        for (int i = 0; i < 4096; i++) begin
            logic [255:0] entry;
            entry = chain_cases[i];
            if (entry == 0) begin
                break;
            end
            if (int'(entry[247:240]) != number) begin
                continue;
            end
            case (entry[255:248])
                8'd1: table_bits = int'(entry[63:0]);
                8'd3: case_put = i;
                8'd5: case_race = i;
                default: ;
            endcase
        end
        if (table_bits < 0 || case_put < 0) begin
            fail($sformatf("chain case %0d is not in the vector file", number));
            return;
        end
        if (table_bits != cfg_table_bits || cfg_seed_a != SEED_A_RESET || cfg_seed_b != SEED_B_RESET) begin
            configure_body(SEED_A_RESET, SEED_B_RESET, table_bits);
        end else begin
            quiesce_body($sformatf("case %0d", number));
        end
        clear_table();
        for (int i = 0; i < 4096; i++) begin
            logic [255:0] entry;
            entry = chain_cases[i];
            if (entry == 0) begin
                break;
            end
            if (int'(entry[247:240]) != number) begin
                continue;
            end
            if (entry[255:248] == 8'd2) begin
                store_slot(int'(entry[239:232]), entry[215:192], int'(entry[231:224]), entry[191:128], entry[127:64]);
                shadow[entry[191:128]] = entry[127:64];
                key_pool[entry[233:232]].push_back(entry[191:128]);
            end
            if (entry[255:248] == 8'd4) begin
                case_expect[{entry[233:232], entry[215:192], entry[226:224]}] = entry[191:64];
            end
        end
    endtask

    // The whole table against the model's table after the case
    function automatic void compare_case_table(int number);
        int stored;
        stored = 0;
        foreach (memory[index]) begin
            for (int slot = 0; slot < SLOTS; slot++) begin
                logic [63:0] key;
                key = slot_key(memory[index], slot);
                if (key == 0) begin
                    continue;
                end
                stored++;
                if (!case_expect.exists({index, 3'(slot)})
                    || case_expect[{index, 3'(slot)}] != {key, slot_value(memory[index], slot)}) begin
                    fail($sformatf("case %0d: rank %0d bucket %0d slot %0d holds key %h, not the model's pair", number,
                                   index[25:24], index[23:0], slot, key));
                end
            end
        end
        if (stored != case_expect.size()) begin
            fail($sformatf("case %0d: %0d slots in use, the model has %0d", number, stored, case_expect.size()));
        end
    endfunction

    task automatic run_case_body(int number, bit stall_responses);
        logic [255:0] put;
        int tag;
        int follow_new;
        int follow_victim;
        logic [63:0] victim;
        response_t answer;
        load_case_body(number);
        if (case_put < 0) begin
            return;
        end
        put = chain_cases[case_put];
        victim = 0;
        foreach (case_expect[index]) begin
            if (index[2:0] == 0 && case_expect[index][127:64] != put[191:128] && victim == 0) begin
                victim = case_expect[index][127:64];
            end
        end
        if (stall_responses) begin
            rsp_stall_percent = 100;
        end
        tag = push_request(OP_PUT, put[191:128], put[127:64]);
        follow_new = push_request(OP_GET, put[191:128], 0);
        follow_victim = shadow.exists(victim) ? push_request(OP_GET, victim, 0) : -1;
        if (stall_responses) begin
            wait_cycles(400);
            rsp_stall_percent = 0;
        end
        wait_answers(20000);
        if (!answers.exists(tag)) begin
            fail($sformatf("case %0d: the PUT got no answer", number));
            return;
        end
        answer = answers[tag];
        if ({1'b0, answer.status, 3'b0, answer.way, 1'b0, answer.slot, 3'b0, answer.kicks, 4'b0, answer.occupancy} != put[27:0]) begin
            fail($sformatf("case %0d: answer %s way %0d slot %0d kicks %0d occupancy %0d, the model expects %s way %0d slot %0d kicks %0d occupancy %0d",
                           number, status_name(answer.status), answer.way, answer.slot, answer.kicks, answer.occupancy,
                           status_name(put[26:24]), put[20], put[18:16], put[12:8], put[3:0]));
        end
        quiesce_body($sformatf("case %0d", number));
        compare_case_table(number);
        audit_body($sformatf("case %0d", number));
        note($sformatf("chain case %0d answered %s after %0d kicks", number, status_name(answer.status), answer.kicks));
    endtask


    // Run long steps in one service process, so that Verilator builds each of them once
    localparam int SERVE_QUIESCE = 1;
    localparam int SERVE_CONFIGURE = 2;
    localparam int SERVE_COUNTERS = 3;
    localparam int SERVE_LOAD_CASE = 4;
    localparam int SERVE_RUN_CASE = 5;
    localparam int SERVE_RESET = 6;
    localparam int SERVE_BLOCK_CHECK = 7;
    localparam int SERVE_AUDIT = 8;
    localparam int SERVE_RESOLVE = 9;
    localparam int SERVE_FILL = 10;

    int serve_op = 0;
    string serve_text;
    logic [31:0] serve_args [3] = '{default: '0};
    int serve_done = 0;

    initial forever begin
        wait (serve_op != 0);
        case (serve_op)
            SERVE_QUIESCE: quiesce_body(serve_text);
            SERVE_CONFIGURE: configure_body(serve_args[0], serve_args[1], int'(serve_args[2]));
            SERVE_COUNTERS: check_counters_body(serve_text);
            SERVE_LOAD_CASE: load_case_body(int'(serve_args[0]));
            SERVE_RUN_CASE: run_case_body(int'(serve_args[0]), serve_args[1][0]);
            SERVE_RESET: reset_in_traffic_body(int'(serve_args[0]), serve_args[1][0], serve_text);
            SERVE_BLOCK_CHECK: after_block_reset_body(serve_text);
            SERVE_AUDIT: audit_body(serve_text);
            SERVE_RESOLVE: resolve_lost_body();
            SERVE_FILL: fill_table_body(int'(serve_args[0]));
            default: fail($sformatf("unknown service %0d", serve_op));
        endcase
        serve_op = 0;
        serve_done++;
    end

    task automatic serve(int op, string text, logic [31:0] first, logic [31:0] second, logic [31:0] third);
        int ticket;
        while (serve_op != 0) begin
            @(tick);
        end
        serve_text = text;
        serve_args[0] = first;
        serve_args[1] = second;
        serve_args[2] = third;
        ticket = serve_done;
        serve_op = op;
        wait (serve_done != ticket);
    endtask

    task automatic quiesce(string where);
        serve(SERVE_QUIESCE, where, 0, 0, 0);
    endtask

    task automatic configure(logic [31:0] seed_a, logic [31:0] seed_b, int table_bits);
        serve(SERVE_CONFIGURE, "", seed_a, seed_b, table_bits);
    endtask

    task automatic check_counters(string where);
        serve(SERVE_COUNTERS, where, 0, 0, 0);
    endtask

    task automatic load_case(int number);
        serve(SERVE_LOAD_CASE, "", number, 0, 0);
    endtask

    task automatic run_case(int number, bit stall_responses);
        serve(SERVE_RUN_CASE, "", number, stall_responses, 0);
    endtask

    task automatic reset_in_traffic(int cycles, bit aligned, string where);
        serve(SERVE_RESET, where, cycles, aligned, 0);
    endtask

    task automatic after_block_reset(string where);
        serve(SERVE_BLOCK_CHECK, where, 0, 0, 0);
    endtask

    task automatic audit(string where);
        serve(SERVE_AUDIT, where, 0, 0, 0);
    endtask

    task automatic resolve_lost();
        serve(SERVE_RESOLVE, "", 0, 0, 0);
    endtask

    task automatic fill_table(int percent);
        serve(SERVE_FILL, "", percent, 0, 0);
    endtask

    // Tests
    task automatic start_block();
        checks_on = 1'b0;
        rst_n = 1'b0;
        mgmt_rst_n = 1'b0;
        dram_in_reset = 1'b1;
        repeat (10) @(mgmt_tick);
        mgmt_rst_n <= 1'b1;
        @(tick);
        rst_n <= 1'b1;
        dram_in_reset = 1'b0;
        core_release_time = $realtime;
        checks_on = 1'b1;
        repeat (40) @(tick);
        if (host_req_ready !== 1'b1) begin
            fail("host_req_ready is not high 40 cycles after the first reset");
        end
    endtask

    function automatic void set_mix(int get, int put, int existing_for_get, int existing_for_put, int existing_for_delete);
        mix_get = get;
        mix_put = put;
        existing_get = existing_for_get;
        existing_put = existing_for_put;
        existing_delete = existing_for_delete;
    endfunction

    // Rate over a window of responses, with the lock entries in use sampled through STATUS
    task automatic measure(int count, int from, int to, string figure);
        logic [31:0] status;
        int samples;
        int entries_sum;
        int entries_most;
        int waiting_most;
        real cycles;
        window_from = responses_total + from;
        window_to = responses_total + to;
        window_from_edge = 0;
        window_to_edge = 0;
        window_beats = '{default: 0};
        samples = 0;
        entries_sum = 0;
        entries_most = 0;
        waiting_most = 0;
        traffic_left = count;
        while (traffic_left > 0) begin
            reg_read(REG_STATUS, status);
            if (window_from_edge != 0 && window_to_edge == 0) begin
                samples++;
                entries_sum += int'(status[13:8]);
                entries_most = int'(status[13:8]) > entries_most ? int'(status[13:8]) : entries_most;
                waiting_most = int'(status[18:16]) > waiting_most ? int'(status[18:16]) : waiting_most;
            end
        end
        quiesce(figure);
        if (window_to_edge == 0 || window_from_edge == 0 || samples == 0) begin
            fail($sformatf("%s: the measurement window was not reached", figure));
        end else begin
            cycles = real'(window_to_edge - window_from_edge);
            $display("FIGURE %s %.4f", figure, cycles / real'(to - from));
            note($sformatf("%0d responses in %0d cycles; rank ports busy %.0f%%, %.0f%%, %.0f%%, %.0f%% of the cycles", to - from,
                           window_to_edge - window_from_edge, 100.0 * window_beats[0] / cycles, 100.0 * window_beats[1] / cycles,
                           100.0 * window_beats[2] / cycles, 100.0 * window_beats[3] / cycles));
            note($sformatf("lock entries in use: mean %.1f, most %0d over %0d samples; wait buffer most %0d",
                           real'(entries_sum) / samples, entries_most, samples, waiting_most));
        end
        window_from = -1;
        window_to = -1;
    endtask

    // Pair order. The ranks of a lane pair are held while their requests queue, and the leading rank is released 8
    // cycles before the trailing one. From the second probe on, both lanes of the pair then finish in the same cycle,
    // so each result or hand-off of the trailing lane meets one of the leading lane in the merge. The leading lane's
    // first one passes alone, so under the pair rule the trailing lane goes first at every meeting after it.
    task automatic pair_order(bit odd_leads, bit handoffs, int first_pair, int last_pair);
        int tags [4][$];
        logic [63:0] keys [4][$];
        string what;
        what = handoffs ? "hand-off" : "result";
        clear_table();
        avoided.delete();
        for (int pair = first_pair; pair <= last_pair; pair++) begin
            for (int member = 0; member < 2; member++) begin
                int rank;
                rank = 2 * pair + member;
                tags[rank].delete();
                keys[rank].delete();
                req_hold_low[rank] = 1'b1;
            end
        end
        wait_cycles(2);

        // Queue three requests on the leading rank and two on the trailing one
        for (int pair = first_pair; pair <= last_pair; pair++) begin
            for (int member = 0; member < 2; member++) begin
                int rank;
                bit leads;
                rank = 2 * pair + member;
                leads = (member == 1) == odd_leads;
                for (int i = 0; i < (leads ? 3 : 2); i++) begin
                    logic [63:0] key;
                    key = handoffs ? kick_chain(rank, 1) : new_key(rank);
                    keys[rank].push_back(key);
                    tags[rank].push_back(push_request(handoffs ? OP_PUT : OP_GET, key, random_key()));
                end
            end
        end
        while (host_queue.size() > 0) begin
            @(tick);
        end
        wait_cycles(60);

        // Release the leading ranks, then the trailing ones
        for (int rank = 0; rank < 4; rank++) begin
            read_edges[rank].delete();
        end
        read_edges_on = 1'b1;
        for (int pair = first_pair; pair <= last_pair; pair++) begin
            req_hold_low[2 * pair + (odd_leads ? 1 : 0)] = 1'b0;
        end
        wait_cycles(8);
        for (int pair = first_pair; pair <= last_pair; pair++) begin
            req_hold_low[2 * pair + (odd_leads ? 0 : 1)] = 1'b0;
        end
        wait_answers(4000);
        read_edges_on = 1'b0;

        // Compare the order of service with lead 0, trail 0, lead 1, trail 1, lead 2
        for (int pair = first_pair; pair <= last_pair; pair++) begin
            int lead;
            int trail;
            int expected [$];
            longint served [$];
            string text;
            lead = 2 * pair + (odd_leads ? 1 : 0);
            trail = 2 * pair + (odd_leads ? 0 : 1);
            expected = '{tags[lead][0], tags[trail][0], tags[lead][1], tags[trail][1], tags[lead][2]};
            text = "";
            foreach (expected[i]) begin
                int tag;
                int rank;
                longint served_edge;
                tag = expected[i];
                rank = i % 2 == 0 ? lead : trail;
                served_edge = -1;
                if (!handoffs) begin
                    if (answer_edge.exists(tag)) begin
                        served_edge = answer_edge[tag];
                    end
                end else begin
                    // Take the engine's first read of bucket A, which follows the lane's own
                    logic [23:0] bucket;
                    bucket = place_of(keys[rank][i / 2]).bucket_a;
                    if (read_edges[rank].exists(bucket) && read_edges[rank][bucket].size() >= 2) begin
                        served_edge = read_edges[rank][bucket][1];
                    end
                end
                served.push_back(served_edge);
                text = {text, $sformatf(" %0d(rank %0d)@%0d", tag, rank, served_edge)};
            end
            note($sformatf("pair %0d %s order, rank %0d leading:%s", pair, what, lead, text));
            for (int i = 0; i < 5; i++) begin
                if (served[i] < 0) begin
                    fail($sformatf("pair %0d %s order: tag %0d was never served", pair, what, expected[i]));
                end else if (i > 0 && served[i] <= served[i - 1]) begin
                    fail($sformatf("pair %0d %s order: tag %0d of rank %0d went ahead of tag %0d of rank %0d, but the lanes must alternate",
                                   pair, what, expected[i], i % 2 == 0 ? lead : trail, expected[i - 1], i % 2 == 0 ? trail : lead));
                end
            end
        end
        quiesce({"pair ", what, " order"});
    endtask

    // Release meeting. DELETE misses finish on rank 2 while the response port is held and wait there for credits.
    // Three GETs then queue behind a hold of rank 2. The response port is released first, and rank 2 lead cycles
    // later, so that the DELETE misses retire while the GETs' reads are granted. With reset_at set, a core reset
    // starts that many cycles after rank 2 is released.
    task automatic release_meeting(int deletes, int lead, int reset_at);
        int tags [$];
        clear_table();
        rsp_stall_percent = 100;
        for (int i = 0; i < deletes; i++) begin
            tags.push_back(push_request(OP_DELETE, new_key(2), 0));
        end
        wait_cycles(60);
        req_hold_low[2] = 1'b1;
        for (int i = 0; i < 3; i++) begin
            tags.push_back(push_request(OP_GET, new_key(2), 0));
        end
        wait_cycles(40);
        rsp_stall_percent = 0;
        wait_cycles(lead);
        req_hold_low[2] = 1'b0;
        if (reset_at >= 0) begin
            wait_cycles(reset_at);
            core_reset(8, 1'b1);
            wait_cycles(1);
            void'(push_request(OP_GET, new_key(2), 0));
            quiesce("release meeting cut by a core reset");
            resolve_lost();
        end else begin
            quiesce("release meeting");
            foreach (tags[i]) begin
                if (!answers.exists(tags[i]) || answers[tags[i]].status != ST_MISS) begin
                    fail($sformatf("release meeting: tag %0d was not answered MISS", tags[i]));
                end
            end
        end
    endtask

    task automatic test_workload();
        configure(SEED_A_RESET, SEED_B_RESET, 10);
        fill_table(50);
        rank_mode = RANKS_ROTATE;
        set_mix(60, 30, 80, 60, 80);
        note("4000 requests through ranks 0 to 3 in turn");
        measure(4000, 400, 3600, "cycles_per_probe");
        audit("after the workload");
        check_counters("after the workload");
    endtask

    task automatic test_latency();
        longint worst;
        worst = 0;
        configure(SEED_A_RESET, SEED_B_RESET, 10);
        fill_table(50);
        for (int i = 0; i < 32; i++) begin
            logic [63:0] key;
            place_t place;
            int tag;
            longint latency;
            key = pool_key(i % 4);
            place = place_of(key);
            for (int r = 0; r < 4; r++) begin
                read_log[r].delete();
            end
            tag = push_request(OP_GET, key, 0);
            wait_answers(2000);
            wait_cycles(4);
            if (!answers.exists(tag) || answers[tag].status != ST_HIT) begin
                fail($sformatf("latency: GET of key %h was not a HIT", key));
                continue;
            end
            if (read_log[place.rank].size() != 2 || read_log[place.rank][0] != place.bucket_a
                || read_log[place.rank][1] != place.bucket_b) begin
                fail($sformatf("latency: GET of key %h read %0d buckets of rank %0d, expected %0d then %0d", key,
                               read_log[place.rank].size(), place.rank, place.bucket_a, place.bucket_b));
            end
            if (last_beat_bucket[place.rank] != place.bucket_b) begin
                fail("latency: the last beat on the rank port was not of bucket B");
            end
            latency = answer_edge[tag] - last_beat_edge[place.rank];
            if (latency > worst) begin
                worst = latency;
            end
        end
        $display("FIGURE hit_latency_cycles %0d", worst);
        reg_expect(REG_COUNT_LOCK_WAIT, 32'd0, "no request waited for a lock");
        audit("after the latency run");
        check_counters("after the latency run");
    endtask

    task automatic test_random();
        configure(SEED_A_RESET, SEED_B_RESET, 10);
        fill_table(50);
        rank_mode = RANKS_RANDOM;
        set_mix(60, 30, 80, 60, 80);
        reject_percent = 2;
        note("3000 requests on random ranks");
        measure(3000, 400, 2600, "cycles_per_probe_random");
        audit("after the random run");
        check_counters("after the random run");

        // Keep more than half of a lane's contexts open, behind the lock table
        reject_percent = 0;
        rank_mode = RANKS_ONE;
        set_mix(70, 20, 90, 60, 80);
        for (int rank = 0; rank < 4; rank++) begin
            one_rank = rank;
            note($sformatf("300 requests on rank %0d alone", rank));
            run_traffic(300);
            quiesce($sformatf("rank %0d alone", rank));
        end
        audit("after the single-rank bursts");
        check_counters("after the single-rank bursts");
    endtask

    // Queue PUTs of new keys whose buckets are both full and shared with no other of them, so that each opens a chain
    function automatic void chain_burst(int count);
        bit taken [bit [25:0]];
        int pushed;
        int tries;
        pushed = 0;
        tries = 0;
        while (pushed < count && tries < 100000) begin
            logic [63:0] key;
            place_t place;
            key = new_key(-1);
            place = place_of(key);
            tries++;
            if (taken.exists({place.rank, place.bucket_a}) || taken.exists({place.rank, place.bucket_b})
                || bucket_occupancy(bucket_data(int'(place.rank), place.bucket_a)) != SLOTS
                || bucket_occupancy(bucket_data(int'(place.rank), place.bucket_b)) != SLOTS) begin
                continue;
            end
            taken[{place.rank, place.bucket_a}] = 1'b1;
            taken[{place.rank, place.bucket_b}] = 1'b1;
            void'(push_request(OP_PUT, key, random_key()));
            pushed++;
        end
        if (pushed < count) begin
            fail($sformatf("found only %0d of %0d keys with both buckets full", pushed, count));
        end
    endfunction

    // Poll the open chains until every queued request is answered, holding the response port low for the first polls
    // with hold set, so that answered chains stay open while the later ones start
    task automatic watch_chains(bit hold, output int most_chains);
        logic [31:0] status;
        int polls;
        most_chains = 0;
        polls = 0;
        rsp_stall_percent = hold ? 100 : 0;
        while (host_queue.size() > 0 || pending.size() > 0) begin
            if (polls == 16) begin
                rsp_stall_percent = 0;
            end
            polls++;
            reg_read(REG_STATUS, status);
            if (int'(status[28:24]) > most_chains) begin
                most_chains = int'(status[28:24]);
            end
            if (status[28:24] > 16) begin
                fail($sformatf("STATUS %h shows more than 16 chains", status));
            end
        end
    endtask

    // Hold host_rsp_ready low behind answers of lane 3, so that no engine answer can leave and every chain stays open.
    // Lane 3 then keeps its hand-offs, so the chains must be on other ranks.
    task automatic block_responses();
        rsp_stall_percent = 100;
        for (int i = 0; i < 6; i++) begin
            void'(push_request(OP_GET, new_key(3), 0));
        end
        wait_cycles(100);
    endtask

    task automatic count_chains(int wanted, output int most_chains);
        logic [31:0] status;
        most_chains = 0;
        for (int poll = 0; poll < 60 && most_chains < wanted; poll++) begin
            reg_read(REG_STATUS, status);
            if (int'(status[28:24]) > most_chains) begin
                most_chains = int'(status[28:24]);
            end
            if (status[28:24] > 16) begin
                fail($sformatf("STATUS %h shows more than 16 chains", status));
            end
        end
    endtask

    function automatic bit bucket_read(int rank, logic [23:0] bucket);
        foreach (read_log[rank][i]) begin
            if (read_log[rank][i] == bucket) begin
                return 1'b1;
            end
        end
        return 1'b0;
    endfunction

    function automatic void expect_answer(int tag, logic [2:0] status, int kicks, string what);
        if (!answers.exists(tag)) begin
            fail($sformatf("%s: tag %0d got no answer", what, tag));
        end else if (answers[tag].status != status || int'(answers[tag].kicks) != kicks) begin
            fail($sformatf("%s: tag %0d answered %s after %0d kicks, expected %s after %0d", what, tag,
                           status_name(answers[tag].status), answers[tag].kicks, status_name(status), kicks));
        end
    endfunction

    // Open many chains behind a held response port, then leave the port held for the reset that follows
    task automatic open_chains(int wanted, output int seen);
        logic [31:0] status;
        chain_burst(32);
        rsp_stall_percent = 100;
        seen = 0;
        for (int poll = 0; poll < 40 && seen < wanted; poll++) begin
            reg_read(REG_STATUS, status);
            seen = int'(status[28:24]);
        end
    endtask

    task automatic poll_chains(int count, output int most_chains, output int most_entries);
        logic [31:0] status;
        most_chains = 0;
        most_entries = 0;
        traffic_left = count;
        while (traffic_left > 0) begin
            reg_read(REG_STATUS, status);
            if (int'(status[28:24]) > most_chains) begin
                most_chains = int'(status[28:24]);
            end
            if (int'(status[13:8]) > most_entries) begin
                most_entries = int'(status[13:8]);
            end
            if (status[28:24] > 16 || status[18:16] > 4) begin
                fail($sformatf("STATUS %h shows more than 16 chains or 4 waiting requests", status));
            end
        end
    endtask

    task automatic test_highfill();
        int chains;
        int entries;
        int puts_before;
        int answers_before;
        int busy_before;
        int full_before;
        configure(SEED_A_RESET, SEED_B_RESET, 8);
        fill_table(95);
        rank_mode = RANKS_RANDOM;
        set_mix(20, 75, 90, 0, 50);
        puts_before = new_key_puts;
        answers_before = chain_answers;
        busy_before = response_count[ST_BUSY];
        full_before = response_count[ST_FULL];
        note("1200 requests, mostly PUTs of new keys, on a nearly full table");

        // Chains may take the buckets of a waiting request again and again, and no bound is specified for that wait
        latency_bound = 20000;
        poll_chains(1200, chains, entries);
        quiesce("high fill");
        latency_bound = 4000;
        audit("after the high-fill traffic");
        check_counters("after the high-fill traffic");
        $display("FIGURE chain_rate %.3f", real'(chain_answers - answers_before) / real'(new_key_puts - puts_before));
        $display("FIGURE busy_rate %.3f", real'(response_count[ST_BUSY] - busy_before) / real'(new_key_puts - puts_before));
        $display("FIGURE full_rate %.3f", real'(response_count[ST_FULL] - full_before) / real'(new_key_puts - puts_before));
        $display("FIGURE open_chains_max %0d", chains);
        note($sformatf("at most %0d chains open and %0d lock entries in use", chains, entries));

        // Open as many chains at once as the lock table allows
        note("32 PUTs whose buckets are both full, offered back to back, the first two times with host_rsp_ready held low");
        latency_bound = 20000;
        for (int i = 0; i < 3; i++) begin
            int burst_chains;
            chain_burst(32);
            watch_chains(i < 2, burst_chains);
            note($sformatf("at most %0d chains open during the burst", burst_chains));
            chains = burst_chains > chains ? burst_chains : chains;
        end
        quiesce("chain bursts");
        latency_bound = 4000;
        audit("after the chain bursts");
        $display("FIGURE open_chains_burst %0d", chains);

        // End chains behind a held response port
        // The first two answers fill the host port and the response arbiter's output register, and the third waits
        // in the engine queue, so every later chain ends and waits with its entries held. GETs of the chains' keys
        // then wait on those entries, while GETs of other keys fill the lane queues beside the engine queue.
        note("12 chains end while host_rsp_ready is held low for about 3000 cycles, then GETs of their keys");
        begin
            int first;
            int chain_tags [$];
            logic [63:0] chain_keys [$];
            int get_tags [$];
            logic [31:0] status;
            int fewest;
            latency_bound = 20000;
            rsp_stall_percent = 100;
            first = host_queue.size();
            chain_burst(12);
            for (int i = first; i < host_queue.size(); i++) begin
                chain_tags.push_back(int'(host_queue[i].tag));
                chain_keys.push_back(host_queue[i].key);
            end
            wait_cycles(800);
            foreach (chain_keys[i]) begin
                get_tags.push_back(push_request(OP_GET, chain_keys[i], 0));
            end
            for (int i = 0; i < 16; i++) begin
                void'(push_request(OP_GET, pool_key(i % 4), 0));
            end

            // Expect every chain but the two whose answers left the engine queue to keep its record
            fewest = 16;
            for (int poll = 0; poll < 24; poll++) begin
                reg_read(REG_STATUS, status);
                if (int'(status[28:24]) < fewest) begin
                    fewest = int'(status[28:24]);
                end
            end
            foreach (chain_tags[i]) begin
                if (answers.exists(chain_tags[i]) || answers.exists(get_tags[i])) begin
                    fail($sformatf("tag %0d or %0d answered while host_rsp_ready was held low", chain_tags[i], get_tags[i]));
                end
            end
            note($sformatf("at least %0d chain records open during the hold", fewest));
            if (fewest < chain_tags.size() - 2) begin
                fail($sformatf("only %0d of %0d chains kept their records while no answer could leave the block", fewest,
                               chain_tags.size()));
            end
            rsp_stall_percent = 0;
            quiesce("chains behind the held response port");
            latency_bound = 4000;

            // Expect each GET after the answer of its key's chain, with that answer's outcome
            foreach (chain_tags[i]) begin
                if (answers.exists(chain_tags[i]) && answers.exists(get_tags[i])) begin
                    logic [2:0] expected;
                    expected = answers[chain_tags[i]].status == ST_INSERTED ? ST_HIT : ST_MISS;
                    if (answer_edge[get_tags[i]] <= answer_edge[chain_tags[i]] || answers[get_tags[i]].status != expected) begin
                        fail($sformatf("GET tag %0d answered %s at %0d, its key's chain (tag %0d) %s at %0d", get_tags[i],
                                       status_name(answers[get_tags[i]].status), answer_edge[get_tags[i]], chain_tags[i],
                                       status_name(answers[chain_tags[i]].status), answer_edge[chain_tags[i]]));
                    end
                end
            end
            audit("after the chains behind the held response port");
        end

        // Fill every chain record with chains that hold two entries each
        begin
            int tags [16];
            int most;
            note("16 PUTs whose chains are refused at their first lock, offered while no engine answer can leave");
            configure(SEED_A_RESET, SEED_B_RESET, 6);
            avoided.delete();
            refused_chains(16, 2);
            latency_bound = 20000;
            block_responses();
            foreach (refused_puts[i]) begin
                tags[i] = push_request(OP_PUT, refused_puts[i], random_key());
            end
            count_chains(16, most);
            $display("FIGURE open_chains_held %0d", most);
            note($sformatf("at most %0d chains open with the response port held", most));
            rsp_stall_percent = 0;
            quiesce("refused chains");
            foreach (tags[i]) begin
                expect_answer(tags[i], ST_BUSY, 1, "chain refused on its own bucket B");
            end
            audit("after the refused chains");

            // A chain in a high record needs the sequencer to wrap round to it for its second read
            note("two-kick chain in record 10 behind ten open chains, with GETs of its second victim during the chain");
            begin
                logic [63:0] put;
                logic [23:0] second;
                logic [63:0] mover;
                int tag;
                int waited;
                put = kick_chain(2, 2);
                second = chain_second;
                mover = chain_mover;
                block_responses();
                for (int i = 0; i < 10; i++) begin
                    tags[i] = push_request(OP_PUT, refused_puts[i], random_key());
                end
                count_chains(10, most);
                if (most < 10) begin
                    fail($sformatf("only %0d chains open before the two-kick chain", most));
                end
                read_log[2].delete();
                tag = push_request(OP_PUT, put, random_key());
                waited = 0;
                while (!bucket_read(2, second) && waited < 4000) begin
                    @(tick);
                    waited++;
                end
                if (waited >= 4000) begin
                    fail("the two-kick chain never read its second bucket");
                end
                for (int i = 0; i < 24; i++) begin
                    void'(push_request(OP_GET, mover, 0));
                    wait_cycles(2);
                end
                wait_cycles(300);
                rsp_stall_percent = 0;
                quiesce("two-kick chain");
                for (int i = 0; i < 10; i++) begin
                    expect_answer(tags[i], ST_BUSY, 1, "chain refused on its own bucket B");
                end
                expect_answer(tag, ST_INSERTED, 2, "two-kick chain in record 10");
                audit("after the two-kick chain");
            end

            // Hold a twelve-kick chain in record 10 behind ten open chains. Each kick lock takes the lowest free
            // entry, above the open chains' entries, and the chain must release every one of them when it ends.
            note("twelve-kick chain in record 10 behind ten open chains, holding its lock entries until its answer leaves");
            begin
                logic [63:0] put;
                logic [31:0] status;
                int tag;
                int entries_wanted;
                int entries;
                put = kick_chain(2, 12);
                block_responses();
                for (int i = 0; i < 10; i++) begin
                    tags[i] = push_request(OP_PUT, refused_puts[i], random_key());
                end
                count_chains(10, most);
                if (most < 10) begin
                    fail($sformatf("only %0d chains open before the twelve-kick chain", most));
                end
                tag = push_request(OP_PUT, put, random_key());

                // Wait for every kick lock of the chain
                entries_wanted = 2 * 10 + 2 + 12;
                entries = 0;
                for (int poll = 0; poll < 200 && entries < entries_wanted; poll++) begin
                    reg_read(REG_STATUS, status);
                    entries = int'(status[13:8]);
                end
                note($sformatf("%0d lock entries in use with the chain at its last kick", entries));
                if (entries < entries_wanted) begin
                    fail($sformatf("only %0d lock entries in use behind the twelve-kick chain, expected %0d", entries,
                                   entries_wanted));
                end

                // Let the answers leave
                rsp_stall_percent = 0;
                quiesce("twelve-kick chain");
                for (int i = 0; i < 10; i++) begin
                    expect_answer(tags[i], ST_BUSY, 1, "chain refused on its own bucket B");
                end
                expect_answer(tag, ST_INSERTED, 12, "twelve-kick chain in record 10");
                audit("after the twelve-kick chain");
            end
            latency_bound = 4000;
        end

        // Directed chains from the model
        for (int number = 1; number <= 6; number++) begin
            run_case(number, 1'b0);
        end
        run_case(8, 1'b0);
        run_case(9, 1'b0);
        note("chain cases again with host_rsp_ready low while the PUT and GETs of its keys finish");
        run_case(1, 1'b1);
        run_case(2, 1'b1);
        check_counters("after the chain cases");
    endtask

    task automatic test_reuse();
        logic [63:0] key;
        configure(SEED_A_RESET, SEED_B_RESET, 10);
        fill_table(50);

        // Sequences on one key in consecutive cycles
        note("request sequences on one key in consecutive cycles");
        for (int i = 0; i < 24; i++) begin
            key = new_key(i % 4);
            void'(push_request(OP_PUT, key, random_key()));
            void'(push_request(OP_GET, key, 0));
            void'(push_request(OP_PUT, key, random_key()));
            void'(push_request(OP_GET, key, 0));
            void'(push_request(OP_DELETE, key, 0));
            void'(push_request(OP_GET, key, 0));
            void'(push_request(OP_DELETE, key, 0));
            void'(push_request(OP_PUT, key, random_key()));
            key = pool_key(i % 4);
            void'(push_request(OP_GET, key, 0));
            void'(push_request(OP_PUT, key, random_key()));
            void'(push_request(OP_GET, key, 0));
        end
        quiesce("one-key sequences");
        audit("after the one-key sequences");

        // Frequent reuse of recent keys
        rank_mode = RANKS_RANDOM;
        set_mix(60, 30, 80, 60, 80);
        reuse_percent = 25;
        note("2000 requests, a quarter of them on one of the last 8 keys");
        measure(2000, 300, 1700, "cycles_per_probe_reuse");
        reuse_percent = 0;
        audit("after the reuse traffic");

        // Two keys polled back to back on one bucket, and a waiting request among them
        begin
            logic [63:0] first;
            logic [63:0] second;
            logic [63:0] third;
            place_t place;
            int waiting;
            first = pool_key(1);
            place = place_of(first);
            do begin
                second = new_key(int'(place.rank));
            end while (place_of(second).bucket_a != place.bucket_a && place_of(second).bucket_b != place.bucket_a);
            do begin
                third = new_key(int'(place.rank));
            end while (place_of(third).bucket_a != place.bucket_a && place_of(third).bucket_b != place.bucket_a);
            void'(push_request(OP_PUT, second, random_key()));
            note("two keys of one bucket polled back to back, with a PUT and a DELETE waiting among them");
            for (int i = 0; i < 300; i++) begin
                void'(push_request(OP_GET, i % 2 ? first : second, 0));
                if (i == 100) begin
                    waiting = push_request(OP_PUT, third, random_key());
                end
                if (i == 200) begin
                    waiting = push_request(OP_DELETE, third, 0);
                end
            end
            latency_bound = 2000;
            quiesce("polled keys");
            note($sformatf("polled keys: longest wait for an answer %0d cycles", max_latency));
            latency_bound = 4000;
        end
        audit("after the polled keys");

        // Hold bucket A of a PUT behind a held rank port, so that a GET on it waits for its bucket B alone
        note("GET on bucket A of a GET that waits for its bucket B, offered while a rank port is held");
        for (int rank = 0; rank < 4; rank++) begin
            logic [63:0] first;
            logic [63:0] second;
            logic [63:0] third;
            place_t place;
            place_t waiting;
            first = new_key(rank);
            place = place_of(first);
            do begin
                second = new_key(rank);
                waiting = place_of(second);
            end while (waiting.bucket_b != place.bucket_a || waiting.bucket_a == place.bucket_b);
            do begin
                third = new_key(rank);
            end while (place_of(third).bucket_b != waiting.bucket_a || place_of(third).bucket_a == place.bucket_a
                       || place_of(third).bucket_a == place.bucket_b);
            req_hold_low[rank] = 1'b1;
            wait_cycles(2);
            void'(push_request(OP_PUT, first, random_key()));
            wait_cycles(30);
            void'(push_request(OP_GET, second, 0));
            wait_cycles(rank == 0 ? 0 : 4 * rank);
            void'(push_request(OP_GET, third, 0));
            wait_cycles(60);
            req_hold_low[rank] = 1'b0;
            quiesce("bucket A of a waiting GET");
        end
        audit("after the waiting GETs");

        // Offer a GET whose bucket B is bucket A of a GET waiting in each wait-buffer slot in turn. The lock table
        // compares every slot on its own, and a waiting GET alone always lands in slot 0. GETs held on rank 2 fill
        // the slots below and are answered before the later GET comes, so that slot 3 meets it with room to wait.
        note("GET on bucket A of a GET waiting in each wait-buffer slot, in a table of 24 bits");
        configure(SEED_A_RESET, SEED_B_RESET, 24);
        begin
            logic [63:0] holding;
            logic [63:0] waiting;
            logic [63:0] later;
            logic [31:0] status;

            // Keys of rank 1 at the reset seeds. The waiting key's bucket B is the holding key's bucket A, and the
            // later key's bucket B is the waiting key's bucket A, with bit 22 set. Each was solved for offline from the
            // linear equations of the reference model's CRC, with the S-box undone.
            holding = 64'h1E2FEB89414C343C;
            waiting = 64'h32E2034B1F21DD01;
            later = 64'h6DFEAA93483ECAA0;

            // Check the keys against the bench's hash
            if (place_of(holding) != {2'd1, 24'hDC094A, 24'hE257C0} || place_of(waiting) != {2'd1, 24'h7C6DBE, 24'hDC094A}
                || place_of(later) != {2'd1, 24'h81A903, 24'h7C6DBE}) begin
                fail("keys of the wait-buffer slot case have other buckets in a table of 24 bits");
            end

            for (int slot = 0; slot < 4; slot++) begin
                logic [63:0] filler;
                int filler_tags [$];
                int waiting_tag;
                int later_tag;
                int waited;

                // Hold ranks 1 and 2
                req_hold_low[1] = 1'b1;
                req_hold_low[2] = 1'b1;
                wait_cycles(2);

                // Lock bucket B of the waiting GET
                void'(push_request(OP_PUT, holding, random_key()));
                wait_cycles(30);

                // Fill the slots below with GETs behind a PUT on rank 2
                filler = new_key(2);
                filler_tags.push_back(push_request(OP_PUT, filler, random_key()));
                wait_cycles(30);
                for (int below = 0; below < slot; below++) begin
                    filler_tags.push_back(push_request(OP_GET, filler, 0));
                end

                // Park the waiting GET in the next slot
                waiting_tag = push_request(OP_GET, waiting, 0);
                wait_cycles(30);
                reg_read(REG_STATUS, status);
                if (int'(status[18:16]) != slot + 1) begin
                    fail($sformatf("slot %0d: STATUS shows %0d waiting requests, expected %0d", slot, status[18:16], slot + 1));
                end

                // Empty the slots below
                req_hold_low[2] = 1'b0;
                waited = 0;
                while (filler_tags.size() > 0 && waited < 2000) begin
                    if (answers.exists(filler_tags[0])) begin
                        void'(filler_tags.pop_front());
                    end else begin
                        @(tick);
                        waited++;
                    end
                end
                reg_read(REG_STATUS, status);
                if (status[18:16] != 3'd1) begin
                    fail($sformatf("slot %0d: STATUS shows %0d waiting requests once rank 2 is free, expected 1", slot,
                                   status[18:16]));
                end

                // Offer the later GET, then free rank 1
                later_tag = push_request(OP_GET, later, 0);
                wait_cycles(60);
                req_hold_low[1] = 1'b0;
                quiesce($sformatf("GET waiting in slot %0d", slot));

                // Check that the later GET stayed behind
                if (answers.exists(later_tag) && answers.exists(waiting_tag)
                    && answer_edge[later_tag] < answer_edge[waiting_tag]) begin
                    fail($sformatf("slot %0d: GET of key %h answered before the older GET of key %h waiting in that slot, on bucket %0d",
                                   slot, later, waiting, place_of(later).bucket_b));
                end
                note($sformatf("slot %0d: waiting GET answered at cycle %0d, later GET at cycle %0d", slot,
                               answer_edge[waiting_tag], answer_edge[later_tag]));
            end
        end
        audit("after the GETs waiting in each slot");

        // A chain lock and a new request on one bucket, in every relative cycle of a window
        note("chain into a bucket against a new key of that bucket, offsets 20 to 140 cycles");
        for (int offset = 20; offset <= 140; offset += 3) begin
            logic [255:0] race;
            logic [255:0] put;
            int tag;
            load_case(7);
            race = chain_cases[case_race];
            put = chain_cases[case_put];
            tag = push_request(OP_PUT, put[191:128], put[127:64]);
            while (!accept_edge.exists(tag)) begin
                @(tick);
            end
            wait_cycles(offset);
            void'(push_request(OP_PUT, race[191:128], race[127:64]));
            quiesce("race");
            audit($sformatf("race at offset %0d", offset));
        end
        check_counters("after the reuse run");
    endtask

    task automatic test_registers();
        logic [31:0] value;
        logic [31:0] expected;
        note("reset values of every address");
        for (int address = 0; address < 256; address += 4) begin
            case (address)
                8'h00: expected = ID_VALUE;
                8'h04: expected = 32'h1;
                8'h08: expected = SEED_A_RESET;
                8'h0C: expected = SEED_B_RESET;
                8'h10: expected = TABLE_BITS_RESET;
                8'h14: expected = 32'h1;
                default: expected = 32'h0;
            endcase
            reg_expect(8'(address), expected, "reset value");
        end

        // Start each access below from the pins of another address and direction
        note("SEED_A and SEED_B writes and an ID read, with reg_req 0.7 ns and the other pins 4.7 to 4.9 ns after the launch edge");
        reg_write_word(REG_SEED_A, 32'hDD2646B7);
        reg_write_word(REG_SEED_B, 32'h8A95565B);
        reg_expect(REG_ID, ID_VALUE, "access with late address and data");
        reg_expect(REG_SEED_A, 32'hDD2646B7, "access with late address and data");
        reg_expect(REG_SEED_B, 32'h8A95565B, "access with late address and data");
        reg_write_word(REG_SEED_A, SEED_A_RESET);
        reg_write_word(REG_SEED_B, SEED_B_RESET);

        note("writes and read-back");
        reg_write_word(REG_CONTROL, 32'h0);
        reg_expect(REG_CONTROL, 32'h0, "CONTROL cleared");
        reg_write_word(REG_CONTROL, 32'hFFFFFFFD);
        reg_expect(REG_CONTROL, 32'h1, "CONTROL with unused bits set");
        reg_write_word(REG_SEED_A, 32'hA5A55A5A);
        reg_expect(REG_SEED_A, 32'hA5A55A5A, "SEED_A");
        reg_write_word(8'h0F, 32'h5A5AA5A5);
        reg_expect(8'h0D, 32'h5A5AA5A5, "SEED_B through unaligned addresses");
        for (int bits = 1; bits <= 24; bits++) begin
            reg_write_word(REG_TABLE_BITS, bits);
            reg_expect(REG_TABLE_BITS, bits, "TABLE_BITS");
        end
        reg_write_word(REG_ID, 32'h0);
        reg_write_word(REG_STATUS, 32'hFFFFFFFF);
        reg_write_word(REG_COUNT_GET, 32'h12345678);
        reg_write_word(8'h18, 32'hFFFFFFFF);
        reg_write_word(8'hFC, 32'hFFFFFFFF);
        reg_expect(REG_ID, ID_VALUE, "ID after a write");
        reg_expect(REG_STATUS, 32'h1, "STATUS after a write");
        reg_expect(REG_COUNT_GET, 32'h0, "COUNT_GET after a write");
        reg_expect(8'h18, 32'h0, "unused address after a write");
        reg_expect(8'hFC, 32'h0, "unused address after a write");

        note("refused TABLE_BITS writes");
        reg_write_word(REG_TABLE_BITS, 12);
        for (int i = 0; i < 7; i++) begin
            logic [31:0] refused [7];
            refused = '{32'd0, 32'd25, 32'd31, 32'd32, 32'd264, 32'hFFFFFFFF, 32'h80000008};
            reg_write_word(REG_TABLE_BITS, refused[i]);
            reg_expect(REG_TABLE_BITS, 12, $sformatf("TABLE_BITS after a write of %h", refused[i]));
            reg_expect(REG_STATUS, 32'h3, "STATUS.bad_write after a refused write");
            reg_expect(REG_STATUS, 32'h1, "STATUS.bad_write cleared by the read");
        end
        reg_write_word(REG_SEED_A, SEED_A_RESET);
        reg_write_word(REG_SEED_B, SEED_B_RESET);
        reg_write_word(REG_TABLE_BITS, TABLE_BITS_RESET);
        reg_write_word(REG_CONTROL, 32'h1);

        note("CONTROL.enable holds requests back");
        configure(SEED_A_RESET, SEED_B_RESET, 10);
        fill_table(20);
        reg_write_word(REG_CONTROL, 32'h0);
        void'(push_request(OP_GET, pool_key(0), 0));
        wait_cycles(20);
        for (int i = 0; i < 100; i++) begin
            @(tick);
            if (host_req_ready !== 1'b0) begin
                fail("host_req_ready is high while CONTROL.enable is 0");
                break;
            end
        end
        reg_write_word(REG_CONTROL, 32'h1);
        quiesce("enable");

        note("smallest table and its chain case");
        configure(SEED_A_RESET, SEED_B_RESET, 1);
        rank_mode = RANKS_RANDOM;
        set_mix(30, 60, 50, 30, 50);
        run_traffic(300);
        quiesce("smallest table");
        audit("smallest table");
        run_case(6, 1'b0);

        note("other seeds");
        configure(32'h3C6EF372, 32'hA54FF53A, 8);
        fill_table(40);
        set_mix(60, 30, 80, 60, 80);
        run_traffic(400);
        quiesce("other seeds");
        audit("other seeds");
        check_counters("other seeds");

        // Every seed bit must reach the bucket bits that only the largest table uses
        for (int i = 0; i < 2; i++) begin
            logic [31:0] seed_a;
            logic [31:0] seed_b;
            seed_a = i == 0 ? 32'h3C6EF372 : $urandom;
            seed_b = i == 0 ? 32'hA54FF53A : $urandom;
            note($sformatf("table of 24 bits with seeds %h and %h", seed_a, seed_b));
            configure(seed_a, seed_b, 24);
            for (int k = 0; k < 64; k++) begin
                void'(place_backdoor(new_key(-1), random_key()));
            end
            run_traffic(200);
            quiesce("largest table");
            audit("largest table");
        end
        check_counters("largest table");

        note("counter clear");
        reg_write_word(REG_CONTROL, 32'h3);
        reg_expect(REG_CONTROL, 32'h1, "CONTROL after a counter clear");
        request_count = '{default: 0};
        response_count = '{default: 0};
        kicks_total = 0;
        accepted_total = 0;
        check_counters("after the counter clear");
        reg_expect(REG_COUNT_LOCK_WAIT, 32'h0, "COUNT_LOCK_WAIT after the counter clear");

        note("counters read while traffic runs");
        traffic_left = 1500;
        while (traffic_left > 0) begin
            int unsigned count_before;
            int unsigned count_after;
            int which;
            which = $urandom_range(10);
            count_before = which < 3 ? request_count[which] : response_count[which - 3];
            reg_read(8'(REG_COUNT_GET + 4 * which), value);
            count_after = which < 3 ? request_count[which] : response_count[which - 3];
            if (value < count_before || value > count_after) begin
                fail($sformatf("counter 0x%02h read %0d during traffic, outside the bench's %0d to %0d", REG_COUNT_GET + 4 * which,
                               value, count_before, count_after));
            end
            reg_read(REG_STATUS, value);
            if (value[0] && pending.size() > 4) begin
                fail("STATUS.idle read 1 while many requests were open");
            end
        end
        quiesce("counters under traffic");
        check_counters("after the traffic");
        audit("after the register run");
    endtask

    task automatic test_passthrough();
        pt_percent = 50;
        configure(SEED_A_RESET, SEED_B_RESET, 10);
        fill_table(20);
        rank_mode = RANKS_RANDOM;
        note("pass-through beats with traffic, across a core reset");
        traffic_left = 100000;
        wait_cycles(500);
        core_reset(10, 1'b0);
        wait_cycles(60);
        quiesce("after the core reset");
        resolve_lost();
        audit("after the core reset");
        traffic_left = 100000;
        wait_cycles(300);
        note("across a management reset");
        mgmt_reset(8, 1'b0);
        wait_cycles(300);
        traffic_left = 0;
        quiesce("after the management reset");
        audit("after the management reset");
        note("across a block reset");
        block_reset(8);
        wait_cycles(300);
        pt_percent = 100;
        wait_cycles(200);
        pt_percent = 0;
        wait_cycles(50);
        pt_percent = 50;
        wait_cycles(200);
        note($sformatf("%0d pass-through beats checked", pt_beats));
    endtask

    // Core reset in mid-traffic, then a request offered from the first cycle and a register read in the first mgmt cycle
    task automatic reset_in_traffic_body(int cycles, bit aligned, string where);
        logic [63:0] key;
        logic [31:0] value;
        int tag;
        core_reset(cycles, aligned);
        do begin
            key = pool_key($urandom_range(3));
        end while (!shadow.exists(key));
        tag = push_request(OP_GET, key, 0);
        fork
            begin
                reg_read(REG_COUNT_HIT, value);
                if (value > response_count[ST_HIT]) begin
                    fail($sformatf("%s: COUNT_HIT reads %0d just after a core reset, with %0d HITs since", where, value,
                                   response_count[ST_HIT]));
                end
                reg_read(REG_SEED_A, value);
                if (value != cfg_seed_a) begin
                    fail($sformatf("%s: SEED_A reads %h after a core reset, expected %h", where, value, cfg_seed_a));
                end
            end
            begin
                while (!accept_edge.exists(tag)) begin
                    @(tick);
                end
            end
        join
        quiesce_body(where);
        resolve_lost_body();
        audit_body(where);
        check_counters_body(where);
    endtask

    // Find a new key of the rank whose buckets A and B are the given ones
    function automatic logic [63:0] key_with_buckets(int rank, logic [23:0] bucket_a, logic [23:0] bucket_b);
        for (int tries = 0; tries < 400000; tries++) begin
            logic [63:0] key;
            place_t place;
            key = new_key(rank);
            place = place_of(key);
            if (place.bucket_a == bucket_a && place.bucket_b == bucket_b) begin
                return key;
            end
        end
        fail($sformatf("no key found for buckets %0d and %0d of rank %0d", bucket_a, bucket_b, rank));
        return 64'd0;
    endfunction

    // Count the buckets of the key that hold it
    function automatic int times_stored(logic [63:0] key);
        place_t place;
        int found;
        place = place_of(key);
        found = 0;
        for (int way = 0; way < 2; way++) begin
            if (find_slot(bucket_data(int'(place.rank), way == 0 ? place.bucket_a : place.bucket_b), key) >= 0) begin
                found++;
            end
        end
        return found;
    endfunction

    // Cut the chains of PUTs on a full rank 0 with a core reset at the engine's writes_at-th write, and again gap
    // cycles after it ends, while the undo that the first reset started is still on its way to the rank port
    logic [1023:0] full_table [bit [25:0]];
    logic [63:0] full_pairs [logic [63:0]];

    task automatic chains_cut_twice(logic [63:0] puts [$], int writes_at, int gap);
        logic [63:0] victims [$];
        int get_tags [$];
        int base;
        int waited;
        int placed;
        memory = full_table;
        shadow = full_pairs;
        foreach (puts[i]) begin
            victims.push_back(slot_key(bucket_data(0, place_of(puts[i]).bucket_a), 0));
        end
        note($sformatf("%0d open chain%s on a full rank 0, core resets at engine write %0d and %0d cycles after its end",
                       puts.size(), puts.size() == 1 ? "" : "s", writes_at, gap));

        // Reset at the chosen write
        base = write_count[0];
        foreach (puts[i]) begin
            void'(push_request(OP_PUT, puts[i], random_key()));
        end
        waited = 0;
        while (write_count[0] < base + writes_at && waited < 4000) begin
            @(tick);
            waited++;
        end
        if (write_count[0] < base + writes_at) begin
            fail($sformatf("the chains made only %0d writes", write_count[0] - base));
        end
        placed = 0;
        foreach (puts[i]) begin
            placed += times_stored(puts[i]);
        end
        note($sformatf("%0d of %0d new keys written at the first core reset", placed, puts.size()));
        core_reset(8, 1'b1);
        wait_cycles(gap - 1);
        core_reset(8, 1'b1);

        // Expect every displaced pair back in its slot and no new key stored
        wait_cycles(1);
        quiesce("chains cut by two core resets");
        resolve_lost();
        foreach (puts[i]) begin
            place_t place;
            logic [63:0] held;
            place = place_of(puts[i]);
            held = slot_key(bucket_data(0, place.bucket_a), 0);
            if (times_stored(puts[i]) != 0) begin
                fail($sformatf("key %h of a PUT whose chain was cut by two core resets is stored", puts[i]));
            end
            if (held != victims[i]) begin
                fail($sformatf("slot 0 of bucket %0d holds key %h after two core resets, not the displaced key %h", place.bucket_a,
                               held, victims[i]));
            end
            get_tags.push_back(push_request(OP_GET, victims[i], 0));
            get_tags.push_back(push_request(OP_GET, puts[i], 0));
        end

        // Expect HIT for each displaced key and MISS for each new one
        wait_answers(4000);
        foreach (puts[i]) begin
            if (!answers.exists(get_tags[2 * i]) || answers[get_tags[2 * i]].status != ST_HIT) begin
                fail($sformatf("GET of the displaced key %h answered %s after two core resets, expected HIT", victims[i],
                               answers.exists(get_tags[2 * i]) ? status_name(answers[get_tags[2 * i]].status) : "nothing"));
            end
            if (!answers.exists(get_tags[2 * i + 1]) || answers[get_tags[2 * i + 1]].status != ST_MISS) begin
                fail($sformatf("GET of the new key %h answered %s after two core resets, expected MISS", puts[i],
                               answers.exists(get_tags[2 * i + 1]) ? status_name(answers[get_tags[2 * i + 1]].status) : "nothing"));
            end
        end
        quiesce("GETs after two core resets");
        audit("after chains cut by two core resets");
    endtask

    // Run a one-kick chain on the rank and, with reset_after at 0 or above, start a core reset whose first low edge
    // comes reset_after + 2 edges after the last beat of the chain's read of its second bucket. answer_after returns
    // the edges from that beat to the host's take of the chain's answer, and taken_at the edge of the reset at which
    // the host took it, or 0.
    task automatic chain_answer_reset(int rank, int reset_after, output longint answer_after, output int taken_at);
        logic [63:0] put;
        logic [63:0] victim;
        logic [23:0] second;
        place_t place;
        longint beat_edge;
        longint low_edge;
        string when;
        bit answered;
        bit inserted;
        int tag;
        int get_tags [$];
        string get_names [2] = '{"inserted", "displaced"};

        // Set up the chain and offer its PUT
        avoided.delete();
        clear_table();
        put = kick_chain(rank, 1);
        place = place_of(put);
        victim = slot_key(bucket_data(rank, place.bucket_a), 0);
        second = chain_second;
        tag = push_request(OP_PUT, put, random_key());
        while (!accept_edge.exists(tag)) begin
            @(tick);
        end
        while (!(last_beat_edge[rank] > accept_edge[tag] && last_beat_bucket[rank] == second)) begin
            @(tick);
        end
        beat_edge = cycle;

        // Start the reset and find its first low edge
        taken_at = 0;
        low_edge = 0;
        when = "with no reset";
        if (reset_after >= 0) begin
            wait_cycles(reset_after);
            fork
                core_reset(8, 1'b1);
                begin
                    while (core_low_edges != 1) begin
                        @(tick);
                    end
                    low_edge = cycle;
                end
            join
            wait_cycles(1);
        end else begin
            wait_answers(4000);
        end

        // Find when the host took the answer. Each read of answers sits in a statement of its own, for the reason
        // given at bucket_data.
        answered = answers.exists(tag);
        answer_after = -1;
        inserted = 1'b0;
        if (answered) begin
            answer_after = answer_edge[tag] - beat_edge;
            inserted = answers[tag].status == ST_INSERTED;
            if (reset_after >= 0 && answer_edge[tag] >= low_edge) begin
                taken_at = int'(answer_edge[tag] - low_edge) + 1;
            end
        end
        if (reset_after >= 0) begin
            when = taken_at > 0 ? $sformatf("at edge %0d of a core reset", taken_at) : "before a core reset";
        end

        // Report where the answer fell
        if (!answered) begin
            note($sformatf("rank %0d: reset from edge %0d after the beat, chain answer not taken", rank,
                           low_edge - beat_edge));
        end else if (reset_after < 0) begin
            note($sformatf("rank %0d: chain answered %s %0d edges after the last beat of its second read", rank,
                           status_name(answers[tag].status), answer_after));
        end else begin
            note($sformatf("rank %0d: reset from edge %0d after the beat, chain answer %s taken %s", rank,
                           low_edge - beat_edge, status_name(answers[tag].status), when));
        end

        // Expect HIT for both keys of a taken INSERTED answer
        if (inserted) begin
            get_tags.push_back(push_request(OP_GET, put, 0));
            get_tags.push_back(push_request(OP_GET, victim, 0));
            wait_answers(4000);
            foreach (get_tags[i]) begin
                string got;
                got = "nothing";
                if (answers.exists(get_tags[i])) begin
                    got = status_name(answers[get_tags[i]].status);
                end
                if (got != "HIT") begin
                    fail($sformatf("chain answer taken %s: GET of the %s key answered %s, expected HIT", when,
                                   get_names[i], got));
                end
            end
        end
        quiesce("chain answer around a core reset");

        // Expect the displaced pair in its other bucket once every write is done
        if (inserted) begin
            if (find_slot(bucket_data(rank, place.bucket_a), put) < 0) begin
                fail($sformatf("chain answer taken %s: key %h of the INSERTED PUT is not in bucket %0d", when, put,
                               place.bucket_a));
            end
            if (find_slot(bucket_data(rank, second), victim) < 0) begin
                fail($sformatf("chain answer taken %s: displaced key %h is not in its other bucket %0d", when, victim,
                               second));
            end
        end
        resolve_lost();
        audit("after a chain answer around a core reset");
    endtask

    task automatic test_core_reset();
        logic [31:0] value;
        configure(32'h3C6EF372, 32'hA54FF53A, 10);
        fill_table(50);
        rank_mode = RANKS_ROTATE;
        set_mix(60, 30, 80, 60, 80);

        note("core reset in mid-traffic with reads outstanding");
        for (int i = 0; i < 3; i++) begin
            traffic_left = 100000;
            wait_cycles(200 + $urandom_range(200));
            reset_in_traffic(8 + $urandom_range(8), 1'b0, $sformatf("core reset %0d under traffic", i));
        end

        note("core reset while chains are open");
        configure(SEED_A_RESET, SEED_B_RESET, 6);
        fill_table(96);
        rank_mode = RANKS_RANDOM;
        set_mix(20, 75, 90, 0, 50);
        for (int i = 0; i < 3; i++) begin
            traffic_left = 100000;
            for (int poll = 0; poll < 200; poll++) begin
                reg_read(REG_STATUS, value);
                if (value[28:24] >= 2) begin
                    break;
                end
            end
            note($sformatf("%0d chains open", value[28:24]));
            reset_in_traffic(8 + $urandom_range(8), 1'b0, $sformatf("core reset %0d with chains open", i));
        end
        begin
            int seen;
            traffic_left = 0;
            quiesce("before the chain burst");
            latency_bound = 20000;
            open_chains(12, seen);
            note($sformatf("core reset with %0d chains open behind a held response port", seen));
            fork
                reset_in_traffic(8, 1'b1, "core reset with many chains open");
                begin
                    wait_cycles(4);
                    rsp_stall_percent = 0;
                end
            join
            latency_bound = 4000;
        end

        // Hold every chain record open behind refused first locks, then reset the core
        begin
            int most;
            traffic_left = 0;
            quiesce("before the refused chains");
            configure(SEED_A_RESET, SEED_B_RESET, 6);
            avoided.delete();
            refused_chains(16, 2);
            latency_bound = 20000;
            block_responses();
            foreach (refused_puts[i]) begin
                void'(push_request(OP_PUT, refused_puts[i], random_key()));
            end
            count_chains(16, most);
            note($sformatf("core reset with %0d chains open", most));
            fork
                reset_in_traffic(8, 1'b1, "core reset with every chain record open");
                begin
                    wait_cycles(4);
                    rsp_stall_percent = 0;
                end
            join
            latency_bound = 4000;
        end

        note("core reset at the last writes of a sixteen-kick chain");
        for (int write = 14; write <= 18; write++) begin
            logic [255:0] put;
            int rank;
            int base;
            int tag;
            load_case(8);
            put = chain_cases[case_put];
            rank = int'(place_of(put[191:128]).rank);
            tag = push_request(OP_PUT, put[191:128], put[127:64]);
            while (!accept_edge.exists(tag)) begin
                @(tick);
            end
            base = write_count[rank];
            while (write_count[rank] < base + write && !answers.exists(tag)) begin
                @(tick);
            end
            reset_in_traffic(8, 1'b1, $sformatf("core reset at chain write %0d", write));
        end

        note("second core reset while open chains are undone");
        begin
            logic [63:0] first;
            logic [63:0] second;
            place_t place;
            traffic_left = 0;
            quiesce("before the chains cut twice");
            configure(32'h0BADCAFE, 32'h12345678, 6);
            fill_rank(0);
            full_table = memory;
            full_pairs = shadow;

            // Pick a PUT of buckets 0x2e and 0x19, and a second one that shares neither bucket
            first = key_with_buckets(0, 24'h2E, 24'h19);
            do begin
                second = new_key(0);
                place = place_of(second);
            end while (place.bucket_a inside {24'h2E, 24'h19} || place.bucket_b inside {24'h2E, 24'h19});

            // Slow the reads to 40 cycles, which spreads the chains' writes apart
            read_latency = 40;
            for (int gap = 6; gap <= 10; gap += 2) begin
                chains_cut_twice('{first}, 1, gap);
            end
            for (int gap = 8; gap <= 14; gap += 2) begin
                chains_cut_twice('{first, second}, 2, gap);
            end
            for (int gap = 12; gap <= 16; gap += 2) begin
                chains_cut_twice('{first, second}, 3, gap);
            end
            read_latency = READ_LATENCY;
        end

        note("PUT answered while its write waits at a stalled rank port, then a core reset");
        configure(32'h3C6EF372, 32'hA54FF53A, 10);
        fill_table(30);
        for (int i = 0; i < 4; i++) begin
            logic [63:0] key;
            logic [63:0] stored;
            int rank;
            int reads;
            int tag;
            rank = i;
            key = new_key(rank);
            stored = random_key();
            reads = read_count[rank];
            tag = push_request(OP_PUT, key, stored);
            while (read_count[rank] < reads + 2) begin
                @(tick);
            end
            req_hold_low[rank] = 1'b1;
            for (int wait_edge = 0; wait_edge < 80 && !answers.exists(tag); wait_edge++) begin
                @(tick);
            end
            if (answers.exists(tag)) begin
                note($sformatf("rank %0d held, PUT answered", rank));
            end else begin
                note($sformatf("rank %0d held, PUT not answered", rank));
            end
            fork
                core_reset(10, 1'b1);
                begin
                    wait_cycles(30);
                    req_hold_low[rank] = 1'b0;
                end
            join
            wait_cycles(2);
            void'(push_request(OP_GET, key, 0));
            quiesce("stalled write");
            resolve_lost();
            audit("after the stalled write");
        end

        // Lane reads queued behind the held port fill its stage, so the chain's placement write cannot be granted
        // until the port is released. A chain answered before then would lose that write in the core reset.
        note("chain placement write behind lane reads at a held rank port, then a core reset");
        configure(32'h3C6EF372, 32'hA54FF53A, 6);
        for (int rank = 0; rank < 3; rank++) begin
            logic [63:0] put;
            logic [23:0] second;
            int tag;
            int waited;
            avoided.delete();
            clear_table();
            put = kick_chain(rank, 1);
            second = chain_second;
            read_log[rank].delete();
            tag = push_request(OP_PUT, put, random_key());
            for (int i = 0; i < 80; i++) begin
                logic [63:0] key;
                do begin
                    key = new_key(rank);
                end while (avoided.exists(place_of(key).bucket_a) || avoided.exists(place_of(key).bucket_b));
                void'(push_request(OP_GET, key, 0));
            end
            waited = 0;
            while (!bucket_read(rank, second) && waited < 4000) begin
                @(tick);
                waited++;
            end
            if (waited >= 4000) begin
                fail($sformatf("rank %0d: the chain never read its second bucket", rank));
            end
            req_hold_low[rank] = 1'b1;
            wait_cycles(100);
            if (answers.exists(tag)) begin
                note($sformatf("rank %0d held, chain answered %s", rank, status_name(answers[tag].status)));
            end else begin
                note($sformatf("rank %0d held, chain not answered", rank));
            end
            fork
                core_reset(10, 1'b1);
                begin
                    wait_cycles(30);
                    req_hold_low[rank] = 1'b0;
                end
            join
            wait_cycles(2);
            void'(push_request(OP_GET, put, 0));
            quiesce("chain write held");
            resolve_lost();
            audit("after the held chain write");
        end

        note("core reset while a rank port holds reads back");
        for (int rank = 0; rank < 4; rank++) begin
            req_hold_low[rank] = 1'b1;
            for (int i = 0; i < 8; i++) begin
                void'(push_request(i % 4 == 3 ? OP_PUT : OP_GET, pool_key(rank), random_key()));
            end
            wait_cycles(30 + 4 * rank);
            fork
                core_reset(8, 1'b1);
                begin
                    wait_cycles(20);
                    req_hold_low[rank] = 1'b0;
                end
            join
            for (int i = 0; i < 4; i++) begin
                void'(push_request(OP_GET, pool_key(rank), 0));
            end
            quiesce("reads held at a core reset");
            resolve_lost();
            audit("after reads held at a core reset");
        end

        // The hand-off leaves the lane a fixed few cycles after bucket B's last beat, so the sweep puts the reset's
        // first cycle in the pair merge on the cycle of the engine's take, and on the cycles around it
        note("core reset in each cycle around a hand-off take");
        configure(32'h3C6EF372, 32'hA54FF53A, 6);
        for (int offset = 0; offset < 12; offset++) begin
            logic [63:0] put;
            place_t place;
            int tag;
            avoided.delete();
            clear_table();
            put = kick_chain(2 + offset % 2, 1);
            place = place_of(put);
            tag = push_request(OP_PUT, put, random_key());
            while (!accept_edge.exists(tag)) begin
                @(tick);
            end
            while (!(last_beat_edge[place.rank] > accept_edge[tag] && last_beat_bucket[place.rank] == place.bucket_b)) begin
                @(tick);
            end
            wait_cycles(offset);
            core_reset(8, 1'b1);
            wait_cycles(1);
            void'(push_request(OP_GET, put, 0));
            quiesce("hand-off cut by a core reset");
            resolve_lost();
            audit("after a hand-off cut by a core reset");
        end

        // A chain record is freed three edges after its answer leaves the engine queue of the response arbiter, and
        // the host takes the answer two edges after it leaves at the earliest. A core reset reaches the chain records
        // at its fourth edge, so only the reset whose first edge is the leaving edge meets both a taken answer and an
        // open record. The sweep measures the answer's edge without a reset, then puts it on edges 1 to 5 of a reset.
        note("core reset in each cycle around the host's take of a chain answer");
        begin
            longint answer_after;
            longint ignored;
            int taken_at;
            bit third_seen;
            chain_answer_reset(1, -1, answer_after, taken_at);
            third_seen = 1'b0;
            for (int edge_number = 1; edge_number <= 5; edge_number++) begin
                chain_answer_reset(1, int'(answer_after) - edge_number - 1, ignored, taken_at);
                third_seen |= taken_at == 3;
            end
            if (!third_seen) begin
                fail("no chain answer was taken at the third edge of a core reset");
            end
        end

        note("core reset with a done release queued in a release merge");
        configure(32'h3C6EF372, 32'hA54FF53A, 10);
        for (int reset_at = 0; reset_at < 16; reset_at++) begin
            release_meeting(6, 0, reset_at);
            audit("after a queued release cut by a core reset");
        end

        note("core reset in each cycle of a register access");
        clear_table();
        for (int offset = 0; offset < 70; offset += 2) begin
            logic [31:0] result;
            logic [31:0] written;

            // Only CONTROL may be written while the core is not idle
            written = offset % 4 == 0 ? 32'h0 : 32'h1;
            fork
                reg_access(1'b1, REG_CONTROL, written, result);
                begin
                    wait_cycles(offset);
                    core_reset(8, 1'b0);
                end
            join
            reg_expect(REG_CONTROL, written, $sformatf("CONTROL written across a core reset at offset %0d", offset));
            fork
                reg_read(REG_SEED_A, result);
                begin
                    wait_cycles(offset);
                    core_reset(8, 1'b0);
                end
            join
            if (result != cfg_seed_a) begin
                fail($sformatf("SEED_A read across a core reset at offset %0d returned %h", offset, result));
            end
        end
        reg_write_word(REG_CONTROL, 32'h1);
        quiesce("register accesses across core resets");
        set_mix(60, 30, 80, 60, 80);
        run_traffic(300);
        quiesce("end of the core reset run");
        audit("end of the core reset run");
        check_counters("end of the core reset run");
    endtask

    // A register access cut by a management reset after offset mgmt_clk edges
    localparam int CUT_WRITE = 0;
    localparam int HELD_WRITE = 1;
    localparam int CUT_READ = 2;

    task automatic access_with_mgmt_reset(int offset, int kind, logic [31:0] old_value, logic [31:0] new_value);
        logic [31:0] result;
        logic [31:0] acked_data;
        bit acked;
        string what;
        what = kind == CUT_READ ? "read" : kind == HELD_WRITE ? "held write" : "write";
        acked = 1'b0;
        acked_data = '0;
        @(mgmt_tick);
        access_open = 1'b1;

        // Launch without waiting for the late pins, so that the reset can still come within the launch cycle
        fork
            launch_access(kind != CUT_READ, kind == CUT_READ ? REG_SEED_B : REG_SEED_A, new_value);
        join_none

        // Finish the handshake as usual until the reset comes
        repeat (offset) begin
            @(mgmt_tick);
            if (reg_ack_seen && !acked) begin
                acked = 1'b1;
                acked_data = reg_rdata_seen;
                reg_req <= 1'b0;
            end else if (acked && !reg_ack_seen) begin
                access_open = 1'b0;
            end
        end
        #(MGMT_PERIOD_NS * ($urandom_range(80) + 10) / 100.0);
        mgmt_rst_n = 1'b0;
        mark_mgmt_reset();
        if (kind != HELD_WRITE) begin
            reg_req <= 1'b0;
            access_open = 1'b0;
        end
        repeat (8) @(mgmt_tick);
        mgmt_rst_n <= 1'b1;
        mgmt_release_time = $realtime;
        if (reset_ack_seen && !acked) begin
            acked = 1'b1;
            acked_data = reset_ack_data;
        end

        // An acknowledged access was made; an unacknowledged write may or may not have been
        case (kind)
            CUT_READ: begin
                if (acked && acked_data != cfg_seed_b) begin
                    fail($sformatf("SEED_B read acknowledged around a management reset at offset %0d returned %h, expected %h",
                                   offset, acked_data, cfg_seed_b));
                end
                reg_expect(REG_SEED_B, cfg_seed_b, $sformatf("first read after a read cut at offset %0d", offset));
            end
            HELD_WRITE: begin
                int waited;
                waited = 0;
                access_open = 1'b1;
                #0.7;
                reg_req = 1'b1;
                do begin
                    @(mgmt_tick);
                    waited++;
                end while (!reg_ack_seen && waited < 100);
                if (!reg_ack_seen) begin
                    fail($sformatf("write held across a management reset at offset %0d got no reg_ack", offset));
                end
                reg_req <= 1'b0;
                while (reg_ack_seen) begin
                    @(mgmt_tick);
                end
                access_open = 1'b0;
                reg_expect(REG_SEED_A, new_value, $sformatf("write held across a management reset at offset %0d", offset));
            end
            default: begin
                reg_read(REG_SEED_A, result);
                if (acked && result != new_value) begin
                    fail($sformatf("SEED_A reads %h after a write acknowledged around a management reset at offset %0d, expected %h",
                                   result, offset, new_value));
                end
                if (result != old_value && result != new_value) begin
                    fail($sformatf("SEED_A reads %h after a write abandoned at offset %0d (old %h, new %h)", result, offset,
                                   old_value, new_value));
                end
            end
        endcase
        if (kind != CUT_READ) begin
            reg_write_word(REG_SEED_A, old_value);
            wait_cycles(100);
            reg_expect(REG_SEED_A, old_value, $sformatf("no replay of the %s cut at offset %0d", what, offset));
        end
        if (acked) begin
            reset_cut_acked++;
        end
    endtask

    task automatic test_mgmt_reset();
        configure(SEED_A_RESET, SEED_B_RESET, 10);
        fill_table(50);
        rank_mode = RANKS_ROTATE;
        set_mix(60, 30, 80, 60, 80);

        note("management resets in mid-traffic");
        traffic_left = 100000;
        for (int i = 0; i < 3; i++) begin
            wait_cycles(100 + $urandom_range(200));
            mgmt_reset(8, i == 0);
            reg_expect(REG_ID, ID_VALUE, "first access after a management reset");
        end
        traffic_left = 0;
        quiesce("management resets");
        audit("after the management resets");
        check_counters("after the management resets");

        note("management reset in each cycle of a register access");
        clear_table();
        reset_cut_acked = 0;
        for (int offset = 0; offset < 12; offset++) begin
            access_with_mgmt_reset(offset, CUT_WRITE, SEED_A_RESET, 32'h600D0000 + offset);
            access_with_mgmt_reset(offset, HELD_WRITE, SEED_A_RESET, 32'h700D0000 + offset);
            access_with_mgmt_reset(offset, CUT_READ, SEED_A_RESET, 32'h0);
        end
        note($sformatf("%0d of 36 accesses cut by a management reset were acknowledged", reset_cut_acked));

        note("core reset under traffic after a management reset");
        fill_table(50);
        for (int i = 0; i < 2; i++) begin
            traffic_left = 100000;
            wait_cycles(200);
            mgmt_reset(8, 1'b0);
            wait_cycles(100 + $urandom_range(100));
            reset_in_traffic(8 + $urandom_range(4), 1'b0, $sformatf("core reset %0d after a management reset", i));
        end
        run_traffic(600);
        quiesce("end of the management reset run");
        audit("end of the management reset run");
    endtask

    task automatic after_block_reset_body(string where);
        int waited;
        waited = 0;
        while (host_req_ready !== 1'b1 && waited < 40) begin
            @(tick);
            waited++;
        end
        if (host_req_ready !== 1'b1 || waited > 33) begin
            fail($sformatf("%s: host_req_ready not high within 32 cycles of a block reset", where));
        end
        reg_expect(REG_CONTROL, 32'h1, where);
        reg_expect(REG_SEED_A, SEED_A_RESET, where);
        reg_expect(REG_SEED_B, SEED_B_RESET, where);
        reg_expect(REG_TABLE_BITS, TABLE_BITS_RESET, where);
        reg_expect(REG_STATUS, 32'h1, where);
        request_count = '{default: 0};
        response_count = '{default: 0};
        kicks_total = 0;
        accepted_total = 0;
        check_counters_body(where);
    endtask

    // Wait for STATUS.idle before a block reset, as the host must to keep the table, while the slot write of an
    // answered PUT stands at a rank port held by its controller. The controller takes the write hold_cycles after the
    // answer, and it is reset with the block, but the DRAM keeps its content.
    task automatic idle_before_block_reset(int rank, int hold_cycles);
        logic [63:0] key;
        logic [63:0] value;
        logic [31:0] status;
        int tag;
        int reads;
        int writes;
        int polls;
        bit idle;
        key = new_key(rank);
        value = random_key();
        reads = read_count[rank];
        writes = write_count[rank];
        note($sformatf("PUT on rank %0d whose slot write is held at the port for %0d cycles after the answer, then a block reset at STATUS.idle",
                       rank, hold_cycles));

        // Hold the port once both bucket reads are taken
        tag = push_request(OP_PUT, key, value);
        while (read_count[rank] < reads + 2) begin
            @(tick);
        end
        req_hold_low[rank] = 1'b1;
        for (int waited = 0; waited < 400 && !answers.exists(tag); waited++) begin
            @(tick);
        end
        if (!answers.exists(tag) || answers[tag].status != ST_INSERTED) begin
            fail($sformatf("PUT of key %h on rank %0d was not answered INSERTED while the port was held", key, rank));
        end
        if (rank_req_valid[rank] !== 1'b1 || rank_req_write[rank] !== 1'b1 || write_count[rank] != writes) begin
            fail($sformatf("no slot write stands at rank port %0d after the PUT's answer", rank));
        end

        // Release the port a fixed time after the answer
        fork
            begin
                wait_cycles(hold_cycles);
                req_hold_low[rank] = 1'b0;
            end
        join_none

        // Poll STATUS as the host does before a block reset
        idle = 1'b0;
        polls = 0;
        while (!idle && polls < 40) begin
            reg_read(REG_STATUS, status);
            polls++;
            idle = status[0] === 1'b1;
            if (idle && write_count[rank] == writes) begin
                fail($sformatf("STATUS.idle read 1 while the slot write of an answered PUT stood at rank port %0d (STATUS %h, poll %0d)",
                               rank, status, polls));
            end
        end
        if (!idle) begin
            fail($sformatf("STATUS.idle stays 0 after the held slot write (STATUS %h)", status));
        end
        note($sformatf("STATUS.idle read 1 at poll %0d, %0s the controller took the write", polls,
                       write_count[rank] == writes ? "before" : "after"));

        // Reset the block and the controller, keeping the table
        block_reset(8, 1, 1'b1);
        after_block_reset("block reset at STATUS.idle");

        // Expect the answered pair in the table
        tag = push_request(OP_GET, key, 0);
        wait_answers(2000);
        if (!answers.exists(tag) || answers[tag].status != ST_HIT || answers[tag].value != value) begin
            fail($sformatf("GET of key %h after a block reset at STATUS.idle answered %s, expected HIT %h", key,
                           answers.exists(tag) ? status_name(answers[tag].status) : "nothing", value));
        end
        quiesce("GET after a block reset at STATUS.idle");
        audit("after a block reset at STATUS.idle");
    endtask

    task automatic test_block_reset();
        idle_before_block_reset(2, 300);

        for (int i = 0; i < 3; i++) begin
            configure(i == 1 ? 32'h3C6EF372 : SEED_A_RESET, i == 1 ? 32'hA54FF53A : SEED_B_RESET, i == 2 ? 6 : 10);
            fill_table(i == 2 ? 95 : 50);
            rank_mode = RANKS_RANDOM;
            set_mix(40, 50, 80, 40, 80);
            if (i == 2) begin
                int seen;
                latency_bound = 20000;
                open_chains(12, seen);
                note($sformatf("block reset with %0d chains open, just after host_rsp_ready rises", seen));
                rsp_stall_percent = 0;
                wait_cycles(1);
            end else begin
                traffic_left = 100000;
                wait_cycles(100 + $urandom_range(400));
                note("block reset in mid-traffic");
            end
            fork
                begin
                    logic [31:0] ignored;
                    if (i == 0) begin
                        reg_read(REG_STATUS, ignored);
                    end
                end
                begin
                    wait_cycles($urandom_range(10));
                    block_reset(8);
                end
            join
            rsp_stall_percent = 0;
            latency_bound = 4000;
            after_block_reset($sformatf("block reset %0d", i));
            configure(SEED_A_RESET, SEED_B_RESET, 10);
            fill_table(40);
            run_traffic(400);
            quiesce("after a block reset");
            audit("after a block reset");
            check_counters("after a block reset");
        end

        // Cut a chain between its kicks with a block reset, then run the same PUT on the same table again. The chain
        // is the only one open, so both runs use the same chain record.
        begin
            logic [1023:0] table_before [bit [25:0]];
            logic [63:0] pairs_before [logic [63:0]];
            logic [63:0] put;
            logic [63:0] value;
            logic [23:0] second;
            int tag;
            int waited;
            configure(SEED_A_RESET, SEED_B_RESET, 6);
            avoided.delete();
            put = kick_chain(1, 2);
            second = chain_second;
            value = random_key();
            table_before = memory;
            pairs_before = shadow;
            note("block reset while a two-kick chain waits at a held rank port, then the same chain again");

            // Hold rank 1 once the chain reads its second bucket, so that its second kick stays at the port
            read_log[1].delete();
            tag = push_request(OP_PUT, put, value);
            waited = 0;
            while (!bucket_read(1, second) && waited < 4000) begin
                @(tick);
                waited++;
            end
            if (waited >= 4000) begin
                fail("the chain cut by a block reset never read its second bucket");
            end
            req_hold_low[1] = 1'b1;
            wait_cycles(60);
            if (answers.exists(tag)) begin
                fail("the chain was answered while its rank port was held");
            end
            fork
                block_reset(8);
                begin
                    wait (rst_n == 1'b0);
                    req_hold_low[1] = 1'b0;
                end
            join
            after_block_reset("block reset in a chain");

            // Expect no DRAM write, because a block reset clears an open chain instead of undoing it
            if (memory.size() != 0) begin
                fail($sformatf("%0d buckets were written after a block reset cut a chain", memory.size()));
            end

            // Run the same PUT on the table as it stood before the cut chain
            configure(SEED_A_RESET, SEED_B_RESET, 6);
            memory = table_before;
            shadow = pairs_before;
            tag = push_request(OP_PUT, put, value);
            quiesce("chain after a block reset");
            expect_answer(tag, ST_INSERTED, 2, "chain run again after a block reset");
            audit("after the chain run again");
            check_counters("after the chain run again");
        end

        // Block-reset every chain record while it is open. The management reset ends first, and a STATUS read made
        // then waits in the core until the core reset ends, so it sees the chain records in the first cycle after
        // the reset.
        begin
            int tags [16];
            int most;
            logic [31:0] status;
            configure(SEED_A_RESET, SEED_B_RESET, 6);
            avoided.delete();
            refused_chains(16, 2);
            latency_bound = 20000;
            block_responses();
            foreach (refused_puts[i]) begin
                tags[i] = push_request(OP_PUT, refused_puts[i], random_key());
            end
            count_chains(16, most);
            if (most != 16) begin
                fail($sformatf("only %0d of 16 chain records open before the block reset", most));
            end
            note($sformatf("block reset with %0d chains open, the core reset held 200 cycles longer", most));
            fork
                block_reset(8, 200);
                begin
                    wait (block_resetting && mgmt_rst_n);
                    repeat (6) @(mgmt_tick);
                    if (rst_n) begin
                        fail("the core reset ended before the STATUS read was made");
                    end
                    reg_read(REG_STATUS, status);
                    note($sformatf("STATUS %h read at the end of the block reset", status));
                    if (status[28:24] != 0 || status[13:8] != 0) begin
                        fail($sformatf("STATUS %h read at the end of a block reset shows %0d open chains and %0d lock entries",
                                       status, status[28:24], status[13:8]));
                    end
                end
            join
            rsp_stall_percent = 0;
            latency_bound = 4000;
            after_block_reset("block reset with every chain record open");

            // Use every chain record again
            note("16 refused chains again after the block reset");
            configure(SEED_A_RESET, SEED_B_RESET, 6);
            avoided.delete();
            refused_chains(16, 2);
            latency_bound = 20000;
            block_responses();
            foreach (refused_puts[i]) begin
                tags[i] = push_request(OP_PUT, refused_puts[i], random_key());
            end
            count_chains(16, most);
            if (most != 16) begin
                fail($sformatf("only %0d of 16 chain records open after the block reset", most));
            end
            rsp_stall_percent = 0;
            quiesce("chains after a block reset");
            latency_bound = 4000;
            foreach (tags[i]) begin
                expect_answer(tags[i], ST_BUSY, 1, "chain refused on its own bucket B after a block reset");
            end
            audit("after the chains run again");
            check_counters("after the chains run again");
        end
    endtask

    task automatic test_stalls();
        configure(SEED_A_RESET, SEED_B_RESET, 10);
        fill_table(50);
        rank_mode = RANKS_RANDOM;
        set_mix(60, 30, 80, 60, 80);
        req_stall_percent = 30;
        rsp_stall_percent = 30;
        latency_bound = 20000;
        note("2000 requests with rank ports and the response port stalled at random");
        run_traffic(2000);
        quiesce("stalls");
        req_stall_percent = 0;
        rsp_stall_percent = 0;

        // Let slot writes be granted while the lanes have no response credit
        note("response port held low for 150 cycles at a time under PUT and DELETE traffic");
        set_mix(20, 60, 80, 60, 80);
        traffic_left = 100000;
        for (int i = 0; i < 4; i++) begin
            rsp_stall_percent = 100;
            wait_cycles(150);
            rsp_stall_percent = 0;
            wait_cycles(40);
        end
        traffic_left = 0;
        quiesce("response port held");

        // A lane releases on its read and its done channel in one cycle when a DELETE miss retires as a GET's read B
        // is granted. Holding the response port lets DELETE misses finish and wait for credits, and holding rank 2
        // keeps the GETs behind them waiting for grants, so that both resume together when the holds end.
        note("DELETE misses and GETs on rank 2, with the response port and rank 2 held and released together");
        configure(SEED_A_RESET, SEED_B_RESET, 10);
        fill_table(50);
        rank_mode = RANKS_ONE;
        one_rank = 2;
        set_mix(50, 0, 80, 0, 0);
        traffic_left = 100000;
        for (int i = 0; i < 16; i++) begin
            rsp_stall_percent = 100;
            wait_cycles(24 + $urandom_range(24));
            req_hold_low[2] = 1'b1;
            wait_cycles(8 + $urandom_range(24));
            rsp_stall_percent = 0;
            wait_cycles($urandom_range(4));
            req_hold_low[2] = 1'b0;
            wait_cycles(16 + $urandom_range(24));
        end
        traffic_left = 0;
        rank_mode = RANKS_RANDOM;
        quiesce("DELETE misses meeting read grants");
        check_counters("DELETE misses meeting read grants");

        note("release meetings: DELETE misses retiring as GET reads are granted");
        for (int deletes = 4; deletes <= 6; deletes++) begin
            for (int lead = 0; lead < 4; lead++) begin
                release_meeting(deletes, lead, -1);
            end
        end

        note("pair order of results, both pairs at once, then of hand-offs, one pair at a time");
        for (int odd = 0; odd < 2; odd++) begin
            pair_order(odd, 1'b0, 0, 1);
        end
        for (int pair = 0; pair < 2; pair++) begin
            for (int odd = 0; odd < 2; odd++) begin
                pair_order(odd, 1'b1, pair, pair);
            end
        end
        audit("after the stalls");
        check_counters("after the stalls");
    endtask

    task automatic test_resets_min();
        for (int i = 0; i < 3; i++) begin
            configure(SEED_A_RESET, SEED_B_RESET, 10);
            fill_table(50);
            rank_mode = RANKS_RANDOM;
            set_mix(60, 30, 80, 60, 80);
            traffic_left = 100000;
            wait_cycles(50 + $urandom_range(300));
            note("core reset of exactly 8 cycles");
            reset_in_traffic(8, 1'b1, $sformatf("minimum core reset %0d", i));

            traffic_left = 100000;
            wait_cycles(50 + $urandom_range(300));
            note("management reset of exactly 8 mgmt_clk cycles");
            mgmt_reset(8, 1'b1);
            reg_expect(REG_SEED_A, cfg_seed_a, "first access after a minimum management reset");
            wait_cycles(200);
            traffic_left = 0;
            quiesce("minimum management reset");
            audit("minimum management reset");

            traffic_left = 100000;
            wait_cycles(50 + $urandom_range(300));
            note("block reset of exactly 8 mgmt_clk cycles");
            block_reset(8);
            after_block_reset($sformatf("minimum block reset %0d", i));
        end
    endtask

    // Each test runs in a process of its own
    event test_start;
    bit test_finished = 1'b0;

    initial begin
        @(test_start);
        if (test_name == "workload") begin
            test_workload();
            test_finished = 1'b1;
        end
    end

    initial begin
        @(test_start);
        if (test_name == "latency") begin
            test_latency();
            test_finished = 1'b1;
        end
    end

    initial begin
        @(test_start);
        if (test_name == "random") begin
            test_random();
            test_finished = 1'b1;
        end
    end

    initial begin
        @(test_start);
        if (test_name == "highfill") begin
            test_highfill();
            test_finished = 1'b1;
        end
    end

    initial begin
        @(test_start);
        if (test_name == "reuse") begin
            test_reuse();
            test_finished = 1'b1;
        end
    end

    initial begin
        @(test_start);
        if (test_name == "registers") begin
            test_registers();
            test_finished = 1'b1;
        end
    end

    initial begin
        @(test_start);
        if (test_name == "passthrough") begin
            test_passthrough();
            test_finished = 1'b1;
        end
    end

    initial begin
        @(test_start);
        if (test_name == "core_reset") begin
            test_core_reset();
            test_finished = 1'b1;
        end
    end

    initial begin
        @(test_start);
        if (test_name == "mgmt_reset") begin
            test_mgmt_reset();
            test_finished = 1'b1;
        end
    end

    initial begin
        @(test_start);
        if (test_name == "block_reset") begin
            test_block_reset();
            test_finished = 1'b1;
        end
    end

    initial begin
        @(test_start);
        if (test_name == "stalls") begin
            test_stalls();
            test_finished = 1'b1;
        end
    end

    initial begin
        @(test_start);
        if (test_name == "resets_min") begin
            test_resets_min();
            test_finished = 1'b1;
        end
    end

    initial begin
        @(test_start);
        if (!(test_name inside {"workload", "latency", "random", "highfill", "reuse", "registers", "passthrough", "core_reset", "mgmt_reset", "block_reset", "stalls", "resets_min"})) begin
            fail($sformatf("unknown test %s", test_name));
            test_finished = 1'b1;
        end
    end

    // Main
    initial begin
        int watchdog_us;
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "workload";
        end
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        void'($urandom(seed));
        foreach (hash_vectors[i]) begin
            hash_vectors[i] = '0;
        end
        foreach (chain_cases[i]) begin
            chain_cases[i] = '0;
        end
        $readmemh("tests/cases/hash_vectors.hex", hash_vectors);
        $readmemh("tests/cases/chain_cases.hex", chain_cases);
        $display("[0] %s: seed %0d, clk period %.3f ns", test_name, seed, period_ns);
        check_hash_vectors();
        start_block();
        -> test_start;
        wait (test_finished);
        note($sformatf("%0d requests, %0d responses, %0d lost in resets, %0d register accesses, longest answer %0d cycles",
                       accepted_total, responses_total, lost_requests, register_accesses, max_latency));
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
        end
        $finish;
    end

    // Watchdog
    initial begin
        #1500000;
        $display("BENCH FAIL: watchdog expired in test %s at cycle %0d", test_name, cycle);
        $finish;
    end

endmodule
