`define CRUMHORN_BANK_PORTS(k) \
    .b``k``_req_valid      (req_valid[k]), \
    .b``k``_req_ready      (req_ready[k]), \
    .b``k``_req_addr       (req_addr[k]), \
    .b``k``_req_tag        (req_tag[k]), \
    .b``k``_req_size       (req_size[k]), \
    .b``k``_req_type       (req_type[k]), \
    .b``k``_req_data       (req_data[k]), \
    .b``k``_req_mask       (req_mask[k]), \
    .b``k``_req_resp_valid (req_resp_valid[k]), \
    .b``k``_req_replay     (req_replay[k]), \
    .b``k``_ld_valid       (ld_valid[k]), \
    .b``k``_ld_tag         (ld_tag[k]), \
    .b``k``_ld_data        (ld_data[k]), \
    .b``k``_fill_valid     (fill_valid[k]), \
    .b``k``_fill_addr      (fill_addr[k]), \
    .b``k``_fill_beat      (fill_beat[k]), \
    .b``k``_fill_data      (fill_data[k]), \
    .b``k``_fill_dirty     (fill_dirty[k]),

module crumhorn_mshr_tb;

    timeunit 1ns;
    timeprecision 1ps;

    import mshr_reference_pkg::*;

    localparam int CYCLE_LIMIT = 40000;
    localparam int STALL_LIMIT = 3000;
    localparam int VICTIM = DEDICATED_ENTRIES - 1;
    localparam int DISPLACING = DEDICATED_ENTRIES;

    // a beat sent on the response channel is registered at the east end, over its pair of partitions and in its
    // partition, and is written in the third cycle after
    localparam int FILL_WRITE_DELAY = 3;

    real    period_ns;
    string  test_name;
    longint seed;
    longint trace_from;
    longint trace_to;

    logic clk;
    logic rst_n;

    logic [7:0]   req_valid;
    logic [7:0]   req_ready;
    logic [39:0]  req_addr [BANKS];
    logic [6:0]   req_tag [BANKS];
    logic [1:0]   req_size [BANKS];
    logic [7:0]   req_type;
    logic [63:0]  req_data [BANKS];
    logic [7:0]   req_mask [BANKS];
    logic [7:0]   req_resp_valid;
    logic [7:0]   req_replay;
    logic [7:0]   ld_valid;
    logic [6:0]   ld_tag [BANKS];
    logic [63:0]  ld_data [BANKS];
    logic [7:0]   fill_valid;
    logic [33:0]  fill_addr [BANKS];
    logic [1:0]   fill_beat [BANKS];
    logic [127:0] fill_data [BANKS];
    logic [7:0]   fill_dirty;

    logic         l2_req_valid;
    logic         l2_req_ready;
    logic         l2_req_type;
    logic [6:0]   l2_req_id;
    logic [33:0]  l2_req_addr;
    logic         l2_rsp_valid;
    logic         l2_rsp_type;
    logic [6:0]   l2_rsp_id;
    logic [1:0]   l2_rsp_beat;
    logic [127:0] l2_rsp_data;

    logic         scan_en;
    logic         test_mode;
    logic [35:0]  scan_in;
    logic [35:0]  scan_out;

    reference_model model;
    logic [7:0]     ready_log [0:1023];
    logic [33:0]    setup_lines [BANKS][DEDICATED_ENTRIES + 1];
    miss            setup_displacing [BANKS];

    crumhorn_mshr dut (
        `CRUMHORN_BANK_PORTS(0)
        `CRUMHORN_BANK_PORTS(1)
        `CRUMHORN_BANK_PORTS(2)
        `CRUMHORN_BANK_PORTS(3)
        `CRUMHORN_BANK_PORTS(4)
        `CRUMHORN_BANK_PORTS(5)
        `CRUMHORN_BANK_PORTS(6)
        `CRUMHORN_BANK_PORTS(7)
        .l2_req_valid (l2_req_valid),
        .l2_req_ready (l2_req_ready),
        .l2_req_type  (l2_req_type),
        .l2_req_id    (l2_req_id),
        .l2_req_addr  (l2_req_addr),
        .l2_rsp_valid (l2_rsp_valid),
        .l2_rsp_type  (l2_rsp_type),
        .l2_rsp_id    (l2_rsp_id),
        .l2_rsp_beat  (l2_rsp_beat),
        .l2_rsp_data  (l2_rsp_data),
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .test_mode    (test_mode),
        .scan_in      (scan_in),
        .scan_out     (scan_out)
    );

    initial begin
        clk = 1'b0;
        forever #(period_ns / 2.0) clk = ~clk;
    end

    event cycle_done;

    // one cycle: outputs are read and inputs driven at the falling edge. A start with every variable at one
    // (clk high) gives a fall at time 0, before the first rising edge; that fall is no cycle.
    always @(negedge clk) begin : cycle
        bit ready_now;
        l2_transfer_t response;
        if ($time != 0) begin
            model.now++;
            model.advance_phase();
            ready_log[model.now % 1024] = req_ready;
            if (model.resets > 0) begin
                for (int k = 0; k < BANKS; k++) begin
                    model.check_quiet_outputs(k, req_resp_valid[k], ld_valid[k], fill_valid[k]);
                    if (!model.checking())
                        continue;
                    if (req_resp_valid[k]) begin
                        model.decide(model.banks[k], req_replay[k]);
                        model.last_progress = model.now;
                    end
                    if (ld_valid[k]) begin
                        model.observe_load(model.banks[k], ld_tag[k], ld_data[k]);
                        model.last_progress = model.now;
                    end
                    if (fill_valid[k]) begin
                        model.observe_fill(model.banks[k], fill_addr[k], fill_beat[k], fill_data[k], fill_dirty[k]);
                        model.last_progress = model.now;
                    end
                end
            end
            l2_req_ready = model.drive_l2_ready();
            if (model.resets > 0)
                model.observe_l2_request(l2_req_valid, l2_req_ready, l2_req_type, l2_req_id, l2_req_addr);
            for (int k = 0; k < BANKS; k++) begin
                bit          valid;
                logic [39:0] addr;
                logic [6:0]  tag;
                logic [1:0]  size;
                bit          store;
                logic [63:0] data;
                logic [7:0]  mask;
                ready_now = model.resets > 0 ? req_ready[k] : 1'b0;
                if (model.resets > 0)
                    model.check_ready(model.banks[k], ready_now);
                if (model.random_traffic)
                    model.generate_random(k);
                model.drive_bank(model.banks[k], ready_now, valid, addr, tag, size, store, data, mask);
                req_valid[k] = valid;
                req_addr[k] = addr;
                req_tag[k] = tag;
                req_size[k] = size;
                req_type[k] = store;
                req_data[k] = data;
                req_mask[k] = mask;
            end
            response = model.drive_l2_response();
            if (model.now >= trace_from && model.now <= trace_to)
                trace_cycle(response);
            l2_rsp_valid = response.valid;
            l2_rsp_type = response.packet;
            l2_rsp_id = response.id;
            l2_rsp_beat = response.beat;
            l2_rsp_data = response.data;
            model.end_cycle();
            if (model.now > CYCLE_LIMIT) begin
                model.error(-1, "watchdog: cycle limit reached");
                finish_run();
            end
            if (model.phase == PHASE_RUN && model.now > model.last_progress + STALL_LIMIT && !model.idle()) begin
                model.error(-1, "watchdog: no progress with misses outstanding");
                finish_run();
            end
            -> cycle_done;
        end
    end

    // Keep the cycle's work in the process above and let tick only wait for it, because Verilator copies a task
    // that waits on the clock into every place that calls it.
    task automatic tick();
        @(cycle_done);
    endtask

    // port activity of a window of cycles, for diagnosis
    function automatic void trace_cycle(l2_transfer_t response);
        string text;
        text = "";
        for (int k = 0; k < BANKS; k++) begin
            if (!req_ready[k] || req_valid[k])
                text = {text, $sformatf(" b%0d:%s%s", k, req_ready[k] ? "R" : "-", req_valid[k] ? $sformatf("v%0s%h", req_type[k] ? "s" : "l", req_addr[k]) : "")};
            if (req_resp_valid[k])
                text = {text, $sformatf(" b%0d:%s", k, req_replay[k] ? "REPLAY" : "taken")};
            if (ld_valid[k])
                text = {text, $sformatf(" b%0d:ld%0d", k, ld_tag[k])};
            if (fill_valid[k])
                text = {text, $sformatf(" b%0d:fill%h.%0d%s", k, fill_addr[k], fill_beat[k], fill_dirty[k] ? "d" : "")};
        end
        if (l2_req_valid)
            text = {text, $sformatf(" l2req%s:%0d:%h:%h", l2_req_ready ? "+" : "-", l2_req_type, l2_req_id, l2_req_addr)};
        if (response.valid)
            text = {text, $sformatf(" rsp%0d:%h.%0d", response.packet, response.id, response.beat)};
        $display("trace %0d%s", model.now, text);
    endfunction

    task automatic run_cycles(int count);
        repeat (count) tick();
    endtask

    task automatic finish_run();
        $display("cycles %0d, errors %0d", model.now, model.errors);
        if (model.errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish;
    endtask

    task automatic wait_idle(int limit);
        int quiet;
        int waited;
        quiet = 0;
        waited = 0;
        while (quiet < 16) begin
            tick();
            quiet = model.idle() ? quiet + 1 : 0;
            waited++;
            if (waited > limit) begin
                model.error(-1, "unit did not become idle");
                finish_run();
            end
        end
    endtask

    // stimulus helpers
    function automatic miss load(int k, logic [33:0] line, int offset, int size, int tag = -1);
        miss m;
        m = model.make_miss(k, {line, 6'(offset)}, 1'b0, 2'(size), 64'd0);
        if (!model.issue(m, tag))
            model.error(k, "no free load tag");
        return m;
    endfunction

    function automatic miss store(int k, logic [33:0] line, int offset, int size);
        miss m;
        m = model.make_miss(k, {line, 6'(offset)}, 1'b1, 2'(size), {model.rng.next(), model.rng.next()});
        void'(model.issue(m));
        return m;
    endfunction

    function automatic void set_policy(logic [33:0] line, bit hold_all, bit hold_last, int latency_min, int latency_max, bit in_order);
        l2_policy_t p;
        p.hold_all = hold_all;
        p.hold_last = hold_last;
        p.latency_min = latency_min;
        p.latency_max = latency_max;
        p.in_order = in_order;
        model.policy[line] = p;
    endfunction

    function automatic l2_read find_read(logic [33:0] line);
        foreach (model.reads[i])
            if (!model.reads[i].stale && model.reads[i].line == line && model.reads[i].sent_count < 4)
                return model.reads[i];
        return null;
    endfunction

    // beat i of the read's order goes no earlier than delay + i * spacing from now
    function automatic void release_line(logic [33:0] line, int delay, int spacing);
        l2_read r;
        r = find_read(line);
        if (model.policy.exists(line)) begin
            model.policy[line].hold_all = 0;
            model.policy[line].hold_last = 0;
        end
        if (r == null)
            return;
        r.hold_all = 0;
        r.hold_last = 0;
        for (int i = 0; i < 4; i++)
            r.release_cycle[i] = model.now + delay + i * spacing;
    endfunction

    function automatic void release_last(logic [33:0] line, int delay);
        l2_read r;
        r = find_read(line);
        if (model.policy.exists(line))
            model.policy[line].hold_last = 0;
        if (r == null)
            return;
        r.hold_last = 0;
        r.release_cycle[3] = model.now + delay;
    endfunction

    function automatic bit read_seen(logic [33:0] line);
        return find_read(line) != null;
    endfunction

    task automatic wait_taken(miss m, int limit);
        int waited;
        waited = 0;
        while (!m.taken && !model.banks[m.bank].is_installed(m.line())) begin
            tick();
            waited++;
            if (waited > limit) begin
                model.error(m.bank, $sformatf("%s was never taken", m.describe()));
                return;
            end
        end
    endtask

    // configuration packets
    function automatic void push_packet(logic [7:0] index, bit write, logic [31:0] value);
        l2_transfer_t t;
        t.valid = 1;
        t.packet = 1;
        t.id = '0;
        t.beat = '0;
        t.data = {64'd0, value, 23'd0, write, index};
        model.raw_queue.push_back(t);
    endfunction

    task automatic config_write(logic [7:0] index, logic [31:0] value);
        push_packet(index, 1'b1, value);
        tick();
    endtask

    task automatic config_read(input logic [7:0] index, output logic [31:0] value);
        int waited;
        model.cfg_outstanding = 1;
        model.cfg_answered = 0;
        model.cfg_index = index;
        push_packet(index, 1'b0, 32'd0);
        waited = 0;
        while (!model.cfg_answered) begin
            tick();
            waited++;
            if (!model.cfg_answered && (waited > 2000 || !model.cfg_outstanding)) begin
                model.error(-1, $sformatf("read of register %h got no answer", index));
                value = '0;
                return;
            end
        end
        value = model.cfg_value;
    endtask

    task automatic expect_register(logic [7:0] index, logic [31:0] expected);
        logic [31:0] value;
        config_read(index, value);
        if (value !== expected)
            model.error(-1, $sformatf("register %h reads %h, expected %h", index, value, expected));
    endtask

    // reset, with a miss in every bank and a packet in the first cycle the ports allow
    task automatic reset_unit(int low_cycles, bit probe);
        miss first[BANKS];
        logic [31:0] value;
        rst_n = 1'b0;
        model.reset_falls(model.now + 1);
        run_cycles(low_cycles);
        rst_n = 1'b1;
        model.reset_rises(model.now + 1);
        while (model.now < model.ready_open_cycle - 12)
            tick();
        if (!probe)
            return;
        for (int k = 0; k < BANKS; k++)
            first[k] = load(k, model.fresh_line(k), 8 * k, k % 4);
        while (model.now < model.ready_open_cycle - 2)
            tick();
        push_packet(8'(REG_BIST_CONTROL), 1'b1, 32'd1);
        tick();
        config_read(8'(REG_ID), value);
        for (int k = 0; k < BANKS; k++)
            if (first[k].presentations == 0 || first[k].accept_cycle != model.ready_open_cycle && first[k].replays == 0)
                model.error(k, $sformatf("miss presented before the quiet period ended was not accepted in cycle P + Q"));
        expect_register(8'(REG_BIST_STATUS), 32'd0);
    endtask

    // a fresh line of bank k whose filter indices are low and high
    function automatic logic [33:0] line_with_indices(int k, int low, int high);
        logic [33:0] line;
        for (int tries = 0; tries < 100000; tries++) begin
            line = model.fresh_line(k);
            line[20:14] = line[20:14] ^ filter_index0(line) ^ 7'(low);
            if (filter_index1(line) == 7'(high))
                return line;
        end
        model.error(k, $sformatf("no fresh line has filter indices %0d and %0d", low, high));
        return line;
    endfunction

    // a bank with its dedicated file full of lines that cannot be victims, except one, and one more line that displaces it
    function automatic void start_displacement(int k, int victim_low = -1, int victim_high = -1, bit victim_loads = 0);
        for (int i = 0; i <= DISPLACING; i++)
            setup_lines[k][i] = model.fresh_line(k);
        if (victim_low >= 0)
            setup_lines[k][VICTIM] = line_with_indices(k, victim_low, victim_high);
        for (int i = 0; i < VICTIM; i++) begin
            set_policy(setup_lines[k][i], 1'b0, 1'b1, 4, 30, 1'b0);
            for (int j = 0; j < SHARED_SUBENTRIES; j++)
                void'(load(k, setup_lines[k][i], 8 * j + 2 * i, j % 3));
        end
        set_policy(setup_lines[k][VICTIM], 1'b1, 1'b0, 4, 30, 1'b0);
        void'(store(k, setup_lines[k][VICTIM], 16, 3));

        // The victim's loads take the highest tags, so that the upper tag bits of all three subentries are set
        // in the displacement message. The bank hands out the lowest free tag otherwise.
        if (victim_loads)
            for (int j = 0; j < 3; j++)
                void'(load(k, setup_lines[k][VICTIM], 24 + 8 * j, 3, 127 - j));

        set_policy(setup_lines[k][DISPLACING], 1'b0, 1'b1, 4, 30, 1'b0);
        setup_displacing[k] = load(k, setup_lines[k][DISPLACING], 40, 3);
    endfunction

    function automatic void finish_displacement(int k, bit keep_first);
        for (int i = keep_first ? 1 : 0; i < VICTIM; i++)
            release_last(setup_lines[k][i], 2);
        release_last(setup_lines[k][DISPLACING], 2);
    endfunction

    // runs
    task automatic run_workload();
        int bursts;
        longint taken_total;
        longint cycles_total;
        model.default_policy.latency_min = 40;
        model.default_policy.latency_max = 120;
        model.gap_percent = 20;
        taken_total = 0;
        cycles_total = 0;
        bursts = 12;
        wait_idle(2000);
        for (int burst = 0; burst < bursts; burst++) begin
            for (int k = 0; k < BANKS; k++) begin
                logic [33:0] lines[$];
                int loads[$];
                int count;
                int stores;
                int length;
                count = model.rng.between(2, DEDICATED_ENTRIES);
                length = 32;
                stores = 0;
                for (int i = 0; i < count; i++) begin
                    lines.push_back(model.fresh_line(k));
                    loads.push_back(0);
                end
                model.banks[k].burst_taken = 0;
                model.banks[k].burst_first_cycle = -1;
                model.banks[k].burst_last_cycle = -1;
                for (int i = 0; i < length; i++) begin
                    miss m;
                    int pick;
                    bit is_store;
                    pick = i < count ? i : model.rng.below(count);
                    is_store = stores < length / 2 && model.rng.chance(40);
                    if (!is_store && loads[pick] == LOAD_SUBENTRIES)
                        is_store = 1;
                    if (is_store && stores == length / 2)
                        continue;
                    if (is_store) begin
                        m = store(k, lines[pick], model.rng.below(64), model.rng.below(4));
                        stores++;
                    end else begin
                        m = load(k, lines[pick], model.rng.below(64), model.rng.below(4));
                        loads[pick]++;
                    end
                    m.in_burst = 1;
                end
            end
            wait_idle(2000);
            for (int k = 0; k < BANKS; k++) begin
                taken_total += model.banks[k].burst_taken;
                cycles_total += model.banks[k].burst_last_cycle - model.banks[k].burst_first_cycle + 1;
            end
            run_cycles(model.rng.between(10, 40));
        end
        $display("FIGURE accept_rate %0.3f", real'(taken_total) / real'(cycles_total));
    endtask

    task automatic run_shared();
        miss probe;
        miss extra;
        int figure;
        logic [33:0] stream[$];
        miss first_taken[$];
        longint first_cycle;
        longint last_cycle;

        // displacement in bank 0, then the victim rule and an uncontended search
        start_displacement(0);
        wait_taken(setup_displacing[0], 600);
        run_cycles(20);
        probe = load(0, setup_lines[0][VICTIM - 1], 48, 2);
        probe.directed = EXPECT_TAKEN;
        probe.directed_latency = 2;
        wait_taken(probe, 100);
        run_cycles(4);
        probe = load(0, setup_lines[0][VICTIM], 0, 3);
        probe.directed = EXPECT_TAKEN;
        wait_taken(probe, 100);
        figure = probe.latency;
        $display("FIGURE shared_answer_cycles %0d", figure);
        if (figure != SEARCH_CYCLES)
            model.error(0, $sformatf("uncontended shared-file answer after %0d cycles, expected %0d", figure, SEARCH_CYCLES));
        for (longint c = probe.accept_cycle + 2; c < probe.decision_cycle; c++)
            if (ready_log[c % 1024][0])
                model.error(0, $sformatf("req_ready high in cycle %0d while a search was outstanding", c));

        // a store joins through the shared file, then loads fill the shared entry and the next is replayed
        extra = store(0, setup_lines[0][VICTIM], 24, 1);
        extra.directed = EXPECT_TAKEN;
        wait_taken(extra, 100);
        for (int i = 1; i < SHARED_SUBENTRIES; i++) begin
            probe = load(0, setup_lines[0][VICTIM], 8 * i, 2);
            probe.directed = EXPECT_TAKEN;
            wait_taken(probe, 100);
        end
        run_cycles(4);
        probe = load(0, setup_lines[0][VICTIM], 60, 2);
        probe.directed = EXPECT_REPLAY;
        probe.directed_latency = SEARCH_CYCLES;
        while (probe.replays == 0 && !probe.taken)
            tick();
        finish_displacement(0, 1'b0);
        release_line(setup_lines[0][VICTIM], 4, 2);
        wait_idle(2000);

        // stores and loads to displaced lines as they complete, in two banks with different phases
        for (int k = 1; k <= 3; k += 2)
            start_displacement(k);
        wait_taken(setup_displacing[1], 600);
        wait_taken(setup_displacing[3], 600);
        for (int k = 1; k <= 3; k += 2)
            finish_displacement(k, 1'b0);
        run_cycles(30);
        release_line(setup_lines[1][VICTIM], 2, 1);
        release_line(setup_lines[3][VICTIM], 5, 3);
        for (int c = 0; c < 80; c++) begin
            for (int k = 1; k <= 3; k += 2)
                if (!model.banks[k].is_installed(setup_lines[k][VICTIM]) && model.banks[k].present.size() < 2) begin
                    if ((c + k) % 3 == 0)
                        void'(load(k, setup_lines[k][VICTIM], model.rng.below(64), model.rng.below(4)));
                    else
                        void'(store(k, setup_lines[k][VICTIM], model.rng.below(64), model.rng.below(4)));
                end
            tick();
        end
        wait_idle(2000);

        // a strided stream into a full file, then a displacement with every buffer line in use
        for (int i = 0; i < DEDICATED_ENTRIES; i++) begin
            stream.push_back(model.fresh_line(2));
            set_policy(stream[i], 1'b0, 1'b1, 4, 30, 1'b1);
            model.policy[stream[i]].hold_all = 1;
            void'(store(2, stream[i], 8 * i, 3));
        end
        while (model.banks[2].pending.size() > 0 || model.banks[2].present.size() > 0)
            tick();
        run_cycles(40);
        foreach (stream[i]) begin
            l2_read r;
            r = find_read(stream[i]);
            if (r != null) begin
                r.hold_all = 0;
                for (int b = 0; b < 3; b++)
                    r.release_cycle[b] = model.now + 1 + 3 * b + i;
            end
        end
        for (int i = 0; i < BUFFER_LINES - DEDICATED_ENTRIES; i++) begin
            logic [33:0] line;
            miss m;
            line = model.fresh_line(2);
            stream.push_back(line);
            set_policy(line, 1'b1, 1'b0, 4, 30, 1'b0);
            m = load(2, line, 8 * i, 3);
            if (i < 4)
                m.directed = EXPECT_TAKEN;
            first_taken.push_back(m);
        end
        first_cycle = model.now + 1;
        foreach (first_taken[i])
            wait_taken(first_taken[i], 400);
        last_cycle = 0;
        foreach (first_taken[i])
            if (first_taken[i].accept_cycle > last_cycle)
                last_cycle = first_taken[i].accept_cycle;
        $display("FIGURE strided_accept_rate %0.3f", real'(first_taken.size()) / real'(last_cycle - first_cycle + 1));
        run_cycles(4);
        probe = load(2, model.fresh_line(2), 0, 3);
        probe.directed = EXPECT_REPLAY;
        while (probe.replays == 0 && !probe.taken)
            tick();
        foreach (stream[i])
            release_line(stream[i], 2 + i, 1);
        wait_idle(2000);

        // each beat of a victim in turn, written in the cycle of the displacement, then beat 0 again where a
        // search answered miss makes the displacement
        beat_at_displacement(6, 0, 1'b0);
        beat_at_displacement(4, 1, 1'b0);
        beat_at_displacement(5, 2, 1'b0);
        beat_at_displacement(7, 3, 1'b0);
        beat_at_displacement(1, 0, 1'b1);
    endtask

    // One beat of the victim is written in the cycle in which a store to a new line displaces the victim's entry.
    // The store is decided inside the partition one cycle before its decision reaches the port, two cycles after
    // its acceptance, or seven after a search. The coincidence is checked from the cycles seen at the ports.
    task automatic beat_at_displacement(int k, int slot, bit after_search);
        logic [33:0] lines[DEDICATED_ENTRIES];
        logic [33:0] victim;
        logic [33:0] decoy;
        logic [33:0] newcomer;
        l2_read victim_read;
        miss first;
        miss displacing;
        miss probe;
        int latency;
        longint start;
        longint write_cycle;
        longint displace_cycle;
        int waited;

        // three entries of four loads, which cannot be victims, and a store-only victim, every beat held
        wait_idle(2000);
        foreach (lines[i]) begin
            lines[i] = model.fresh_line(k);
            set_policy(lines[i], 1'b1, 1'b0, 4, 30, 1'b1);
        end
        victim = lines[VICTIM];
        for (int i = 0; i < VICTIM; i++)
            for (int j = 0; j < SHARED_SUBENTRIES; j++)
                void'(load(k, lines[i], 8 * j, 3));
        void'(store(k, victim, 16, 3));
        while (model.banks[k].pending.size() > 0 || model.banks[k].present.size() > 0)
            tick();
        foreach (lines[i])
            while (!read_seen(lines[i]))
                tick();
        run_cycles(8);

        // For a displacement after a search, the first victim goes to the shared file as a decoy whose filter
        // indices the new line shares, so that the search answers miss. The line of the store that displaced it
        // is the victim.
        decoy = victim;
        if (after_search) begin
            victim = model.fresh_line(k);
            set_policy(victim, 1'b1, 1'b0, 4, 30, 1'b1);
            first = store(k, victim, 16, 3);
            first.directed = EXPECT_TAKEN;
            first.directed_latency = 2;
            wait_decided(first, 20);
            while (!read_seen(victim))
                tick();
            run_cycles(8);
        end

        // the victim's beats ahead of the one under test
        victim_read = find_read(victim);
        victim_read.hold_all = 0;
        victim_read.hold_last = 0;
        for (int i = 0; i < 4; i++)
            victim_read.release_cycle[i] = i < slot ? model.now + 1 + i : model.now + 100;
        run_cycles(slot + 4);

        // the beat, and the store that displaces its line, accepted in cycle start + 3
        latency = after_search ? SEARCH_CYCLES : 2;
        newcomer = after_search ? line_with_indices(k, filter_index0(decoy), filter_index1(decoy)) : model.fresh_line(k);
        start = model.now;
        victim_read.release_cycle[slot] = start + 3 + latency - 1 - FILL_WRITE_DELAY;
        run_cycles(2);
        displacing = store(k, newcomer, 8, 3);
        displacing.directed = EXPECT_TAKEN;
        displacing.directed_latency = latency;
        if (slot == 3)
            probe = load(k, victim, 40, 3);
        wait_decided(displacing, 20);

        write_cycle = victim_read.sent_cycle[slot] + FILL_WRITE_DELAY;
        displace_cycle = displacing.decision_cycle - 1;
        $display("bank %0d: beat %0d of line %h written in cycle %0d, displaced by a store to line %h in cycle %0d, %0d cycles after its acceptance",
                 k, victim_read.order[slot], victim, write_cycle, newcomer, displace_cycle, displace_cycle - displacing.accept_cycle);
        if (victim_read.sent_cycle[slot] < 0 || displacing.decision_cycle < 0 || write_cycle != displace_cycle)
            model.error(k, $sformatf("beat %0d of the victim is written in cycle %0d and its entry displaced in cycle %0d, not in one cycle",
                                     victim_read.order[slot], write_cycle, displace_cycle));

        // The new line must be read, and a load finds the victim in the shared file. After its last beat the
        // victim completes at once, so that load goes right behind the store and its outcome is left open.
        waited = 0;
        while (!read_seen(newcomer) && waited < 40) begin
            tick();
            waited++;
        end
        if (!read_seen(newcomer))
            model.error(k, $sformatf("line %h took the displaced entry and was never read", newcomer));
        if (slot < 3) begin
            probe = load(k, victim, 40, 3);
            probe.directed = EXPECT_TAKEN;
            probe.directed_latency = SEARCH_CYCLES;
        end
        wait_decided(probe, 100);

        foreach (lines[i])
            release_line(lines[i], 2 + i, 1);
        if (after_search)
            release_line(victim, 6, 1);
        wait_idle(2000);
    endtask

    // a fresh line that shares exactly one filter index with the given line
    function automatic logic [33:0] sharing_line(int k, logic [33:0] other, bit first_index);
        logic [33:0] line;
        bit same0;
        bit same1;
        for (int tries = 0; tries < 100000; tries++) begin
            line = model.fresh_line(k);
            same0 = filter_index0(line) == filter_index0(other);
            same1 = filter_index1(line) == filter_index1(other);
            if (first_index ? (same0 && !same1) : (same1 && !same0))
                return line;
        end
        model.error(k, "no fresh line shares one filter index");
        return line;
    endfunction

    task automatic wait_decided(miss m, int limit);
        int waited;
        waited = 0;
        while (m.decision_cycle < 0) begin
            tick();
            waited++;
            if (waited > limit) begin
                model.error(m.bank, $sformatf("%s was never decided", m.describe()));
                return;
            end
        end
    endtask

    task automatic wait_displaced(int limit);
        bit done[BANKS];
        bit all_done;
        longint start;
        start = model.now;
        for (int k = 0; k < BANKS; k++)
            done[k] = 0;
        all_done = 0;
        while (!all_done) begin
            tick();
            all_done = 1;
            for (int k = 0; k < BANKS; k++) begin
                done[k] |= setup_displacing[k].taken;
                all_done &= done[k];
            end
            if (model.now > start + limit) begin
                model.error(-1, "displacements did not complete");
                finish_run();
            end
        end
    endtask

    // a load that must be decided without a search, because its line shares no counter pair with a displaced line
    task automatic probe_counters(int k, int low, int high);
        miss probe;
        probe = load(k, line_with_indices(k, low, high), 0, 3);
        probe.directed_latency = 2;
        wait_decided(probe, 200);
    endtask

    // Eleven store-only lines of bank k share both counters, so the seven that are displaced take each counter to
    // seven, and their releases take it back to zero.
    task automatic count_to_seven(int k, int low, int high);
        logic [33:0] lines[$];
        miss stores[$];
        for (int i = 0; i < DEDICATED_ENTRIES + 7; i++) begin
            lines.push_back(line_with_indices(k, low, high));
            set_policy(lines[i], 1'b1, 1'b0, 4, 30, 1'b0);
            stores.push_back(store(k, lines[i], 8 * (i % 8), 3));
        end
        foreach (stores[i])
            wait_taken(stores[i], 600);
        run_cycles(8);
        foreach (lines[i])
            release_line(lines[i], 2 + i, 1);
        wait_idle(2000);
    endtask

    // Counters must return to zero after each release and at reset, and one filter half alone must not make a
    // search. The counters driven in each bank are listed below, and each is probed once it should be zero. Only
    // one pair of indices in sixteen occurs in a bank, because both indices fold the same line bits, so each bank's
    // four pairs are chosen from those that occur.
    task automatic run_filter();
        int count_low[BANKS] = '{9, 57, 5, 83, 100, 6, 23, 114};
        int count_high[BANKS] = '{29, 23, 80, 48, 67, 111, 113, 45};
        int reset_low[BANKS] = '{65, 9, 29, 27, 52, 126, 15, 66};
        int reset_high[BANKS] = '{30, 30, 83, 63, 64, 96, 123, 46};
        miss probe;

        // one bank counts to seven while no other bank holds shared entries
        wait_idle(2000);
        count_to_seven(1, count_low[1], count_high[1]);

        // one displacement and release in every bank, the second pair's counters being zero since the reset
        for (int k = 0; k < BANKS; k++)
            start_displacement(k, count_low[k], count_high[k], 1'b1);
        wait_displaced(3000);
        for (int k = 0; k < BANKS; k++)
            finish_displacement(k, 1'b0);
        run_cycles(60);
        for (int k = 0; k < BANKS; k++) begin
            probe_counters(k, count_low[k], reset_high[k]);
            probe_counters(k, reset_low[k], count_high[k]);
        end
        for (int k = 0; k < BANKS; k++)
            release_line(setup_lines[k][VICTIM], 2, 1);
        wait_idle(3000);
        run_cycles(80);

        // the released counters, then one index at a time, in every bank
        for (int k = 0; k < BANKS; k++)
            start_displacement(k, reset_low[k], reset_high[k]);
        wait_displaced(3000);
        for (int k = 0; k < BANKS; k++)
            finish_displacement(k, 1'b0);
        run_cycles(60);
        for (int k = 0; k < BANKS; k++) begin
            probe_counters(k, count_low[k], reset_high[k]);
            probe_counters(k, reset_low[k], count_high[k]);
        end
        for (int half = 0; half < 2; half++) begin
            for (int k = 0; k < BANKS; k++) begin
                probe = load(k, sharing_line(k, setup_lines[k][VICTIM], half == 0), 0, 3);
                probe.directed_latency = 2;
                wait_decided(probe, 200);
            end
        end

        // reset with every bank's victim displaced, after which its counters must read zero
        for (int k = 0; k < BANKS; k++)
            release_line(setup_lines[k][VICTIM], 320, 1);
        run_cycles(4);
        reset_unit(4, 1'b1);
        wait_idle(3000);
        for (int k = 0; k < BANKS; k++)
            start_displacement(k, count_low[k], count_high[k]);
        wait_displaced(3000);
        for (int k = 0; k < BANKS; k++)
            finish_displacement(k, 1'b0);
        run_cycles(60);
        for (int k = 0; k < BANKS; k++) begin
            probe_counters(k, reset_low[k], count_high[k]);
            probe_counters(k, count_low[k], reset_high[k]);
        end
        for (int k = 0; k < BANKS; k++)
            release_line(setup_lines[k][VICTIM], 2, 1);
    endtask

    task automatic run_search();
        miss lone;
        miss searching[BANKS];
        miss behind[BANKS];
        bit done[BANKS];
        bit all_done;

        // the lines of the reset's first misses complete first, so that no other message meets the searches
        wait_idle(2000);
        model.l2_ready_percent = 60;
        for (int k = 0; k < BANKS; k++) begin
            start_displacement(k);
            done[k] = 0;
        end
        all_done = 0;
        while (!all_done) begin
            tick();
            all_done = 1;
            for (int k = 0; k < BANKS; k++) begin
                if (!done[k] && setup_displacing[k].taken) begin
                    finish_displacement(k, 1'b1);
                    done[k] = 1;
                end
                all_done &= done[k];
            end
            if (model.now > 3000) begin
                model.error(-1, "displacements did not complete");
                finish_run();
            end
        end
        model.l2_ready_percent = 100;
        run_cycles(8);

        // a lone search from bank 3 leaves bank 4 first in the round robin
        lone = load(3, setup_lines[3][VICTIM], 24, 3);
        lone.directed = EXPECT_TAKEN;
        lone.directed_latency = SEARCH_CYCLES;
        wait_taken(lone, 100);
        run_cycles(4);

        // eight searches in one cycle, each with a miss held behind it
        for (int k = 0; k < BANKS; k++) begin
            searching[k] = load(k, setup_lines[k][VICTIM], 0, 3);
            searching[k].directed = EXPECT_TAKEN;
            behind[k] = load(k, setup_lines[k][VICTIM - 1], 56, 3);
            behind[k].directed = EXPECT_TAKEN;
        end
        for (int k = 0; k < BANKS; k++) begin
            wait_taken(searching[k], 200);
            wait_taken(behind[k], 200);
        end
        for (int k = 0; k < BANKS; k++) begin
            $display("bank %0d search accepted in cycle %0d, answered after %0d cycles", k, searching[k].accept_cycle, searching[k].latency);
            if (searching[k].accept_cycle != searching[0].accept_cycle)
                model.error(k, "the eight searches were not accepted in one cycle");
            if (searching[k].latency != SEARCH_CYCLES + (k + BANKS - 4) % BANKS)
                model.error(k, $sformatf("search answered after %0d cycles, its turn after bank 3 gives %0d", searching[k].latency,
                                         SEARCH_CYCLES + (k + BANKS - 4) % BANKS));
            if (behind[k].decision_cycle <= searching[k].decision_cycle)
                model.error(k, "miss held behind a search decided before it");
        end
        run_cycles(2);

        // a load held behind a search while its own line drains, at a different phase in each bank
        for (int k = 0; k < BANKS; k++)
            release_last(setup_lines[k][0], 4 + k - 3);
        run_cycles(3);
        for (int k = 0; k < BANKS; k++) begin
            searching[k] = load(k, setup_lines[k][VICTIM], 8, 3);
            behind[k] = load(k, setup_lines[k][0], 32, 2);
        end
        run_cycles(20);

        // victims complete while stores and loads keep searching for them
        for (int k = 0; k < BANKS; k++)
            release_line(setup_lines[k][VICTIM], 4 + 3 * k, 2);
        for (int c = 0; c < 90; c++) begin
            for (int k = 0; k < BANKS; k++)
                if (!model.banks[k].is_installed(setup_lines[k][VICTIM]) && model.banks[k].present.size() < 2) begin
                    if ((c + k) % 4 == 0)
                        void'(load(k, setup_lines[k][VICTIM], model.rng.below(64), model.rng.below(4)));
                    else
                        void'(store(k, setup_lines[k][VICTIM], model.rng.below(64), model.rng.below(4)));
                end
            tick();
        end
        wait_idle(3000);
    endtask

    task automatic run_ordering();
        logic [33:0] ninth_line;
        logic [33:0] draining_line;
        logic [33:0] clean_line;
        logic [33:0] dirty_line;
        logic [33:0] pair_line;
        miss ninth;
        miss m;

        // a ninth load to one line
        ninth_line = model.fresh_line(1);
        set_policy(ninth_line, 1'b1, 1'b0, 4, 30, 1'b0);
        for (int i = 0; i < LOAD_SUBENTRIES; i++)
            void'(load(1, ninth_line, 8 * i, i % 4));
        ninth = load(1, ninth_line, 4, 2);
        ninth.directed = EXPECT_REPLAY;
        void'(store(1, ninth_line, 9, 0));

        // a line that drains while loads and stores keep arriving
        draining_line = model.fresh_line(2);
        set_policy(draining_line, 1'b1, 1'b0, 4, 30, 1'b1);
        void'(load(2, draining_line, 0, 3));
        void'(store(2, draining_line, 8, 3));

        // fill_dirty for a load-only line and for a line with a store
        clean_line = model.fresh_line(3);
        dirty_line = model.fresh_line(3);
        void'(load(3, clean_line, 0, 3));
        void'(load(3, clean_line, 33, 0));
        void'(load(3, dirty_line, 16, 2));
        void'(store(3, dirty_line, 63, 0));

        // misses to one line in consecutive cycles, the first allocating
        pair_line = model.fresh_line(4);
        m = load(4, pair_line, 0, 3);
        m.directed = EXPECT_TAKEN;
        m = store(4, pair_line, 0, 3);
        m.directed = EXPECT_TAKEN;
        m = load(4, pair_line, 4, 2);
        m.directed = EXPECT_TAKEN;
        m = store(4, pair_line, 6, 1);
        m.directed = EXPECT_TAKEN;

        run_cycles(40);
        release_line(ninth_line, 2, 3);
        release_line(draining_line, 6, 1);
        for (int c = 0; c < 60; c++) begin
            if (!model.banks[2].is_installed(draining_line) && model.banks[2].present.size() < 2) begin
                if (c % 2 == 0)
                    void'(load(2, draining_line, model.rng.below(64), model.rng.below(4)));
                else
                    void'(store(2, draining_line, model.rng.below(64), model.rng.below(4)));
            end
            tick();
        end
        wait_idle(2000);
        if (!model.banks[1].is_installed(ninth_line) || ninth.replays == 0)
            model.error(1, "the ninth load was not replayed until its line was installed");
    endtask

    // 64 fill beats stream into one bank while a store arrives every cycle, the target line kept in the dedicated file by its loads
    task automatic store_burst(int k, bit target_first);
        logic [33:0] lines[$];
        logic [33:0] target;
        int stores;
        target = model.fresh_line(k);
        set_policy(target, 1'b1, 1'b0, 4, 30, 1'b1);
        if (target_first)
            for (int j = 0; j < SHARED_SUBENTRIES; j++)
                void'(load(k, target, 8 * j, 3));
        for (int i = 0; i < BUFFER_LINES - 1; i++) begin
            lines.push_back(model.fresh_line(k));
            set_policy(lines[i], 1'b1, 1'b0, 4, 30, 1'b1);
            void'(load(k, lines[i], 8 * (i % 8), 3));
        end
        if (!target_first)
            for (int j = 0; j < SHARED_SUBENTRIES; j++)
                void'(load(k, target, 8 * j, 3));
        void'(store(k, target, 0, 3));
        while (model.banks[k].pending.size() > 0 || model.banks[k].present.size() > 0)
            tick();
        foreach (lines[i])
            while (!read_seen(lines[i]))
                tick();
        while (!read_seen(target))
            tick();
        run_cycles(4);
        foreach (lines[i])
            release_line(lines[i], 3, 0);
        release_line(target, 3, 0);
        stores = 0;
        while (!model.banks[k].is_installed(target)) begin
            if (model.banks[k].present.size() < 2) begin
                case (stores % 5)
                    0: void'(store(k, target, 0, 3));
                    1: void'(store(k, target, stores % 8, 0));
                    2: void'(store(k, target, 2, 1));
                    3: void'(store(k, target, 20, 2));
                    default: void'(store(k, target, 56, 3));
                endcase
                stores++;
            end
            tick();
        end
        $display("bank %0d: %0d stores issued to one line during a burst of %0d fill beats", k, stores, 4 * BUFFER_LINES);
        wait_idle(2000);
    endtask

    // held beats of a line go in the given cycles from now, and a negative cycle keeps the last beat held
    function automatic void schedule_beats(logic [33:0] line, int first, int second, int third, int fourth);
        l2_read r;
        r = find_read(line);
        if (r == null)
            return;
        r.hold_all = 0;
        r.hold_last = fourth < 0;
        r.release_cycle[0] = model.now + first;
        r.release_cycle[1] = model.now + second;
        r.release_cycle[2] = model.now + third;
        r.release_cycle[3] = model.now + fourth;
    endfunction

    // A store to line X waits in the store queue while the write port takes fill beats, and X completes meanwhile,
    // so its drain must wait for the store. The other three lines get their last beats later, so that the drain is
    // free for X. Each pass queues five stores, so over four passes X's store stands once in every queue place.
    task automatic queued_store_lines(int k);
        logic [33:0] lines[4];
        logic [33:0] x_line;
        wait_idle(2000);
        for (int pass = 0; pass < 4; pass++) begin
            for (int i = 0; i < 4; i++) begin
                lines[i] = model.fresh_line(k);
                set_policy(lines[i], 1'b1, 1'b0, 4, 30, 1'b1);
                void'(load(k, lines[i], 8 * i, 3));
            end
            foreach (lines[i])
                while (!read_seen(lines[i]))
                    tick();
            run_cycles(4);

            // one beat of line 0, the four of X (buffer line 2), then beats of lines 0, 1 and 3 back to back
            x_line = lines[2];
            schedule_beats(lines[0], 1, 6, 7, -1);
            schedule_beats(x_line, 2, 3, 4, 5);
            schedule_beats(lines[1], 8, 9, 10, -1);
            schedule_beats(lines[3], 11, 12, 13, -1);
            run_cycles(3);
            void'(store(k, x_line, 8 * pass, 3));
            for (int i = 0; i < 4; i++)
                void'(store(k, lines[3], 8 * i + 2, 1));
            run_cycles(30);
            foreach (lines[i])
                release_last(lines[i], 2 + i);
            wait_idle(2000);
        end
    endtask

    task automatic run_stores();
        logic [33:0] lines[BANKS];
        int banks_used[4] = '{5, 6, 7, 0};

        queued_store_lines(5);
        queued_store_lines(2);
        store_burst(3, 1'b0);
        store_burst(4, 1'b1);

        // a store in every cycle around the write of the fourth beat
        foreach (banks_used[i]) begin
            int k;
            k = banks_used[i];
            lines[k] = model.fresh_line(k);
            set_policy(lines[k], 1'b0, 1'b1, 2, 6, 1'b0);
            void'(load(k, lines[k], 8 * i, 3));
        end
        run_cycles(30);
        foreach (banks_used[i])
            release_last(lines[banks_used[i]], 6 + i);
        for (int c = 0; c < 40; c++) begin
            foreach (banks_used[i]) begin
                int k;
                k = banks_used[i];
                if (!model.banks[k].is_installed(lines[k]) && model.banks[k].present.size() < 1)
                    void'(store(k, lines[k], model.rng.below(64), model.rng.below(4)));
            end
            tick();
        end
        wait_idle(2000);
    endtask

    task automatic run_config();
        logic [31:0] value;
        int dropped;

        expect_register(8'(REG_ID), ID_VALUE);
        expect_register(8'(REG_BIST_CONTROL), 32'd0);
        expect_register(8'(REG_BIST_STATUS), 32'd0);
        expect_register(8'(REG_BIST_FAIL), 32'd0);
        expect_register(8'(REG_DROPPED_BEATS), 32'd0);
        expect_register(8'd5, 32'd0);
        expect_register(8'h7f, 32'd0);
        expect_register(8'h80, 32'd0);
        expect_register(8'h84, 32'd0);
        expect_register(8'hff, 32'd0);

        // writes to read-only and unknown registers are ignored
        config_write(8'(REG_ID), 32'h12345678);
        config_write(8'(REG_BIST_STATUS), 32'hffffffff);
        config_write(8'(REG_BIST_FAIL), 32'hffffffff);
        config_write(8'(REG_DROPPED_BEATS), 32'h0000ffff);
        config_write(8'd9, 32'hffffffff);
        config_write(8'h81, 32'h00000001);
        config_write(8'(REG_BIST_CONTROL), 32'h00000000);
        run_cycles(12);
        expect_register(8'(REG_ID), ID_VALUE);
        expect_register(8'(REG_BIST_CONTROL), 32'd0);
        expect_register(8'(REG_BIST_STATUS), 32'd0);
        expect_register(8'(REG_BIST_FAIL), 32'd0);
        expect_register(8'(REG_DROPPED_BEATS), 32'd0);
        expect_register(8'd9, 32'd0);
        expect_register(8'h81, 32'd0);

        // a read while the l2 holds its request channel and every bank has line reads queued
        for (int k = 0; k < BANKS; k++)
            for (int i = 0; i < 3; i++)
                void'(load(k, model.fresh_line(k), 8 * i, 3));
        model.l2_ready_low_until = model.now + 40;
        run_cycles(10);
        config_read(8'(REG_ID), value);
        if (value !== ID_VALUE)
            model.error(-1, "ID read during back-pressure is wrong");
        config_read(8'(REG_DROPPED_BEATS), value);
        wait_idle(2000);

        // beats for ids with no read outstanding are dropped and counted
        dropped = 0;
        for (int i = 0; i < 6; i++) begin
            if (model.inject_dropped_beat(i % BANKS, 2'(i % 4)))
                dropped++;
            run_cycles(10);
        end
        run_cycles(10);
        expect_register(8'(REG_DROPPED_BEATS), 32'(dropped));

        // dropped beats while lines of the same banks are filling
        model.random_traffic = 1;
        model.build_pools();
        model.issue_percent = 40;
        for (int i = 0; i < 30; i++) begin
            if (model.inject_dropped_beat(model.rng.below(BANKS), 2'(model.rng.below(4))))
                dropped++;
            run_cycles(model.rng.between(5, 30));
            if (i % 5 == 4)
                config_read(8'(REG_DROPPED_BEATS), value);
        end
        model.random_traffic = 0;
        wait_idle(3000);
        expect_register(8'(REG_DROPPED_BEATS), 32'(dropped));
    endtask

    task automatic run_reset();
        logic [31:0] value;

        // alone, with a short pulse, and again inside the quiet period
        reset_unit(6, 1'b1);
        reset_unit(1, 1'b1);
        rst_n = 1'b0;
        model.reset_falls(model.now + 1);
        run_cycles(3);
        rst_n = 1'b1;
        model.reset_rises(model.now + 1);
        run_cycles(120);
        reset_unit(2, 1'b1);

        // in mid-traffic, with the l2 still answering reads made before the reset
        model.random_traffic = 1;
        model.build_pools();
        model.issue_percent = 70;
        model.default_policy.latency_min = 60;
        model.default_policy.latency_max = 190;
        run_cycles(400);
        reset_unit(4, 1'b1);
        config_read(8'(REG_DROPPED_BEATS), value);
        $display("%0d beats of reads made before the reset were dropped in the quiet period", value);
        run_cycles(300);
        reset_unit(1, 1'b1);
        run_cycles(300);

        // a configuration answer held by the l2 is cancelled by reset
        model.random_traffic = 0;
        model.l2_ready_low_until = model.now + 100000;
        model.cfg_outstanding = 1;
        model.cfg_answered = 0;
        model.cfg_index = 8'(REG_DROPPED_BEATS);
        push_packet(8'(REG_DROPPED_BEATS), 1'b0, 32'd0);
        run_cycles(20);
        model.l2_ready_low_until = model.now + 4;
        reset_unit(3, 1'b1);
        model.default_policy.latency_min = 8;
        model.default_policy.latency_max = 60;
        for (int k = 0; k < BANKS; k++)
            void'(store(k, model.fresh_line(k), 0, 3));
        wait_idle(2000);
    endtask

    task automatic bist_run(input string label, input int fault_bank, input int fault_macro_index,
                            input int fault_bit, input int fault_byte, input int alias_bank, input int alias_row,
                            input bit with_traffic, output longint cycles);
        logic [31:0] status;
        logic [31:0] fail;
        logic [31:0] control;
        logic [15:0] expected_fail;
        longint start;
        longint last_running;
        longint done_packet;
        bit second_start_sent;
        int polls;

        expected_fail = '0;
        if (fault_bank >= 0)
            expected_fail[2 * fault_bank + fault_macro_index] = 1'b1;
        if (alias_bank >= 0)
            expected_fail[2 * alias_bank + 1] = 1'b1;
        if (with_traffic) begin
            model.default_policy.latency_min = 60;
            model.default_policy.latency_max = 150;
            for (int k = 0; k < BANKS; k++)
                for (int i = 0; i < 3; i++) begin
                    logic [33:0] line;
                    line = model.fresh_line(k);
                    void'(load(k, line, 8 * i, 3));
                    void'(store(k, line, 8 * i + 8, 3));
                end
            run_cycles(20);
        end
        push_packet(8'(REG_BIST_CONTROL), 1'b1, 32'd1);
        tick();
        start = model.bist_start_cycle;
        if (with_traffic)
            for (int k = 0; k < BANKS; k++)
                void'(load(k, model.fresh_line(k), 0, 3));
        last_running = start;
        done_packet = -1;
        second_start_sent = 0;
        polls = 0;
        run_cycles(8);
        config_read(8'(REG_BIST_CONTROL), control);
        if (control !== 32'd1)
            model.error(-1, $sformatf("%s: BIST_CONTROL reads %h during a run", label, control));
        forever begin
            longint packet;
            config_read(8'(REG_BIST_STATUS), status);
            packet = model.cfg_packet_cycle;
            polls++;
            if (!status[0]) begin
                done_packet = packet;
                break;
            end
            last_running = packet;
            if (fault_bank >= 0 && mshr_fault_pkg::fault_macro == "" && model.idle()) begin
                mshr_fault_pkg::fault_macro = $sformatf("crumhorn_mshr_tb.dut.u_bank%0d.%s.u_macro", fault_bank,
                                                        fault_macro_index == 0 ? "u_buf_lo" : "u_buf_hi");
                mshr_fault_pkg::fault_bit = fault_bit;
                mshr_fault_pkg::fault_byte_enable = fault_byte;
                if (alias_bank >= 0) begin
                    mshr_fault_pkg::alias_macro = $sformatf("crumhorn_mshr_tb.dut.u_bank%0d.u_buf_hi.u_macro", alias_bank);
                    mshr_fault_pkg::alias_row = alias_row;
                end
            end
            if (with_traffic && !second_start_sent && model.now > start + 1500) begin
                config_write(8'(REG_BIST_CONTROL), 32'd1);
                second_start_sent = 1;
            end
            if (model.now > start + 20000) begin
                model.error(-1, $sformatf("%s: BIST run did not end", label));
                finish_run();
            end
        end
        config_read(8'(REG_BIST_FAIL), fail);
        cycles = model.cfg_answer_cycle - start;
        model.bist_active = 0;
        mshr_fault_pkg::fault_macro = "";
        mshr_fault_pkg::fault_bit = 0;
        mshr_fault_pkg::fault_byte_enable = -1;
        mshr_fault_pkg::alias_macro = "";
        mshr_fault_pkg::alias_row = -1;
        $display("%s: run took %0d cycles by BIST_STATUS, results read back %0d cycles after the start packet",
                 label, status[31:8], cycles);
        if (status[1] !== 1'b1)
            model.error(-1, $sformatf("%s: BIST_STATUS %h does not show done", label, status));
        if (status[2] !== (expected_fail != 0))
            model.error(-1, $sformatf("%s: BIST_STATUS failed bit %0d", label, status[2]));
        if (fail !== {16'd0, expected_fail})
            model.error(-1, $sformatf("%s: BIST_FAIL %h, expected %h", label, fail, expected_fail));
        if (status[31:8] < BIST_OPERATIONS || longint'(status[31:8]) < last_running - start - 4
            || longint'(status[31:8]) > done_packet - start + 4)
            model.error(-1, $sformatf("%s: BIST_STATUS counts %0d cycles, the run was seen from %0d to before %0d",
                                      label, status[31:8], last_running - start, done_packet - start));
        if (model.bist_ready_high_cycle >= 0 && model.bist_ready_high_cycle <= last_running)
            model.error(-1, $sformatf("%s: req_ready high in cycle %0d during the run", label, model.bist_ready_high_cycle));
        config_read(8'(REG_BIST_CONTROL), control);
        if (control !== 32'd0)
            model.error(-1, $sformatf("%s: BIST_CONTROL reads %h after the run", label, control));
        model.bist_start_cycle = -1;
        model.ready_grace_until = model.now + 16;
    endtask

    task automatic run_bist();
        longint cycles;
        longint ignored;

        bist_run("fault-free run", -1, 0, 0, -1, -1, -1, 1'b0, cycles);
        $display("FIGURE bist_cycles %0d", cycles);
        for (int k = 0; k < BANKS; k++) begin
            logic [33:0] line;
            line = model.fresh_line(k);
            void'(store(k, line, 8 * k, 3));
            void'(load(k, line, 0, 3));
        end
        wait_idle(2000);

        bist_run("stuck data bit, u_bank3.u_buf_hi", 3, 1, 37, -1, -1, -1, 1'b1, ignored);
        wait_idle(2000);
        bist_run("stuck-on byte enable, u_bank5.u_buf_lo, and row 10 writing row 11 in u_bank2.u_buf_hi", 5, 0, -1, 6, 2, 10, 1'b0, ignored);
        for (int k = 0; k < BANKS; k++) begin
            logic [33:0] line;
            line = model.fresh_line(k);
            void'(store(k, line, 8 * k, 3));
            void'(load(k, line, 0, 3));
        end
        wait_idle(2000);

        // reset in the middle of a run with a fail flag already set
        mshr_fault_pkg::fault_macro = "crumhorn_mshr_tb.dut.u_bank6.u_buf_hi.u_macro";
        mshr_fault_pkg::fault_bit = 5;
        push_packet(8'(REG_BIST_CONTROL), 1'b1, 32'd1);
        run_cycles(900);
        reset_unit(3, 1'b1);
        mshr_fault_pkg::fault_macro = "";
        mshr_fault_pkg::fault_bit = 0;
        expect_register(8'(REG_BIST_STATUS), 32'd0);
        expect_register(8'(REG_BIST_FAIL), 32'd0);
        expect_register(8'(REG_BIST_CONTROL), 32'd0);
    endtask

    task automatic run_random();
        model.random_traffic = 1;
        model.build_pools();
        for (int phase = 0; phase < 12; phase++) begin
            model.issue_percent = model.rng.between(20, 95);
            model.store_percent = model.rng.between(10, 70);
            model.l2_ready_percent = model.rng.chance(30) ? model.rng.between(40, 90) : 100;
            model.default_policy.latency_min = model.rng.between(3, 40);
            model.default_policy.latency_max = model.default_policy.latency_min + model.rng.between(5, 140);
            model.default_policy.in_order = model.rng.chance(25);
            model.gap_percent = model.rng.chance(50) ? model.rng.between(5, 40) : 0;
            for (int c = 0; c < 500; c++) begin
                if (model.rng.chance(1))
                    void'(model.inject_dropped_beat(model.rng.below(BANKS), 2'(model.rng.below(4))));
                if (c == 250) begin
                    logic [31:0] value;
                    config_read(8'(model.rng.chance(50) ? REG_DROPPED_BEATS : model.rng.below(8)), value);
                end else begin
                    tick();
                end
            end
        end
        model.random_traffic = 0;
        model.l2_ready_percent = 100;
        wait_idle(3000);
    endtask

    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 1.25;
        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("trace_from=%d", trace_from))
            trace_from = -1;
        if (!$value$plusargs("trace_to=%d", trace_to))
            trace_to = -1;
        model = new(seed + longint'(test_name.len()) * 7919);
        for (int i = 0; i < 1024; i++)
            ready_log[i] = '0;
        rst_n = 1'b0;
        req_valid = '0;
        req_type = '0;
        for (int k = 0; k < BANKS; k++) begin
            req_addr[k] = '0;
            req_tag[k] = '0;
            req_size[k] = '0;
            req_data[k] = '0;
            req_mask[k] = '0;
        end
        l2_req_ready = 1'b0;
        l2_rsp_valid = 1'b0;
        l2_rsp_type = 1'b0;
        l2_rsp_id = '0;
        l2_rsp_beat = '0;
        l2_rsp_data = '0;
        scan_en = 1'b0;
        test_mode = 1'b0;
        scan_in = '0;
        mshr_fault_pkg::fault_macro = "";
        mshr_fault_pkg::fault_bit = 0;
        mshr_fault_pkg::fault_byte_enable = -1;
        mshr_fault_pkg::alias_macro = "";
        mshr_fault_pkg::alias_row = -1;
        $display("test %s, seed %0d, clock period %0.3f ns", test_name, seed, period_ns);

        reset_unit(8, 1'b1);

        case (test_name)
            "workload": run_workload();
            "shared": run_shared();
            "search": run_search();
            "filter": run_filter();
            "ordering": run_ordering();
            "stores": run_stores();
            "config": run_config();
            "reset": run_reset();
            "bist": run_bist();
            "random": run_random();
            default: model.error(-1, $sformatf("unknown test %s", test_name));
        endcase
        wait_idle(3000);
        model.final_checks();
        finish_run();
    end

endmodule
