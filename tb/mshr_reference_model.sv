package mshr_reference_pkg;

    localparam int BANKS = 8;
    localparam int DEDICATED_ENTRIES = 4;
    localparam int BUFFER_LINES = 16;
    localparam int LOAD_SUBENTRIES = 8;
    localparam int SHARED_SUBENTRIES = 4;
    localparam int RESET_STAGES = 3;
    localparam int QUIET_CYCLES = 256;
    localparam int L2_READ_BOUND = 200;
    localparam int SEARCH_CYCLES = 7;
    localparam int BIST_OPERATIONS = 2944;
    localparam logic [31:0] ID_VALUE = 32'h4d534801;

    localparam int REG_ID = 0;
    localparam int REG_BIST_CONTROL = 1;
    localparam int REG_BIST_STATUS = 2;
    localparam int REG_BIST_FAIL = 3;
    localparam int REG_DROPPED_BEATS = 4;

    typedef enum int {EXPECT_ANY, EXPECT_TAKEN, EXPECT_REPLAY} expectation_t;
    typedef enum int {PHASE_RUN, PHASE_FALLING, PHASE_RESET, PHASE_QUIET} phase_t;

    typedef class line_fetch;

    function automatic logic [6:0] filter_index0(logic [33:0] line);
        return line[6:0] ^ line[13:7] ^ line[20:14] ^ line[27:21] ^ {1'b0, line[33:28]};
    endfunction

    function automatic logic [6:0] filter_index1(logic [33:0] line);
        return line[9:3] ^ line[16:10] ^ line[23:17] ^ line[30:24] ^ {line[2:0], line[33:31], 1'b0};
    endfunction

    function automatic logic [63:0] mix64(logic [63:0] key);
        logic [63:0] x;
        x = key ^ 64'h9e3779b97f4a7c15;
        x = (x ^ (x >> 30)) * 64'hbf58476d1ce4e5b9;
        x = (x ^ (x >> 27)) * 64'h94d049bb133111eb;
        return x ^ (x >> 31);
    endfunction

    // the l2 holds a fixed image, since nothing writes lines back
    function automatic logic [511:0] l2_line(logic [33:0] line);
        logic [511:0] value;
        for (int word = 0; word < 8; word++)
            value[64*word +: 64] = mix64({27'd0, line, word[2:0]});
        return value;
    endfunction

    function automatic logic [7:0] store_mask(logic [39:0] addr, logic [1:0] size);
        logic [7:0] ones;
        ones = 8'((16'd1 << (16'd1 << size)) - 16'd1);
        return 8'(ones << addr[2:0]);
    endfunction

    class random_source;
        logic [63:0] state;

        function new(longint seed);
            state = mix64(64'(seed)) | 64'd1;
        endfunction

        function int unsigned next();
            state ^= state << 13;
            state ^= state >> 7;
            state ^= state << 17;
            return state[47:16];
        endfunction

        function int below(int limit);
            if (limit <= 1)
                return 0;
            return int'(next() % limit);
        endfunction

        function int between(int low, int high);
            return low + below(high - low + 1);
        endfunction

        function bit chance(int percent);
            return below(100) < percent;
        endfunction
    endclass

    class miss;
        int           serial;
        int           bank;
        logic [39:0]  addr;
        logic [6:0]   tag;
        logic [1:0]   size;
        bit           store;
        logic [63:0]  data;
        logic [7:0]   mask;

        // set by a directed run for the next decision only
        expectation_t directed;
        int           directed_latency;

        longint       accept_cycle;
        longint       decision_cycle;
        int           latency;
        int           presentations;
        int           replays;
        bit           accepted;
        bit           taken;
        bit           may_search;
        bit           may_be_held;
        bit           returned;
        longint       return_cycle;
        logic [63:0]  return_data;
        bit           in_burst;
        line_fetch    fetch;

        function new();
            directed = EXPECT_ANY;
            directed_latency = 0;
            accept_cycle = -1;
            decision_cycle = -1;
            latency = 0;
            presentations = 0;
            replays = 0;
            accepted = 0;
            taken = 0;
            may_search = 0;
            may_be_held = 0;
            returned = 0;
            return_cycle = -1;
            return_data = '0;
            in_burst = 0;
            fetch = null;
        endfunction

        function logic [33:0] line();
            return addr[39:6];
        endfunction

        function string describe();
            return $sformatf("%s #%0d addr %h tag %0d size %0d", store ? "store" : "load", serial, addr, tag, size);
        endfunction
    endclass

    // one lifetime of a line in a bank, from its first taken miss to its release
    class line_fetch;
        int           bank;
        logic [33:0]  line;
        logic [511:0] image;
        logic [511:0] delivered;
        bit           delivered_dirty;
        int           loads;
        int           stores;
        miss          load_list[$];
        bit           read_seen;
        int           read_id;
        int           beats_sent;
        longint       fourth_sent_cycle;
        int           fills_seen;
        longint       first_fill_cycle;
        longint       last_fill_cycle;
        bit           finalized;
        bit           retired;
        longint       retire_cycle;
        bit           possibly_displaced;
        longint       created_cycle;

        function new(int bank_index, logic [33:0] line_address, longint cycle);
            bank = bank_index;
            line = line_address;
            image = l2_line(line_address);
            delivered = '0;
            delivered_dirty = 0;
            loads = 0;
            stores = 0;
            read_seen = 0;
            read_id = -1;
            beats_sent = 0;
            fourth_sent_cycle = -1;
            fills_seen = 0;
            first_fill_cycle = -1;
            last_fill_cycle = -1;
            finalized = 0;
            retired = 0;
            retire_cycle = -1;
            possibly_displaced = 0;
            created_cycle = cycle;
        endfunction
    endclass

    class l2_read;
        int          id;
        logic [33:0] line;
        longint      accept_cycle;
        int          order[4];
        longint      release_cycle[4];
        bit          sent[4];
        longint      sent_cycle[4];
        int          sent_count;
        bit          hold_all;
        bit          hold_last;
        bit          stale;
        line_fetch   fetch;

        function new();
            sent_count = 0;
            hold_all = 0;
            hold_last = 0;
            stale = 0;
            fetch = null;
            for (int i = 0; i < 4; i++) begin
                order[i] = i;
                release_cycle[i] = 0;
                sent[i] = 0;
                sent_cycle[i] = -1;
            end
        endfunction
    endclass

    typedef struct {
        bit hold_all;
        bit hold_last;
        bit in_order;
        int latency_min;
        int latency_max;
    } l2_policy_t;

    typedef struct {
        logic [33:0] line;
        longint      until_cycle;
    } displaced_t;

    typedef struct {
        bit          valid;
        bit          packet;
        logic [6:0]  id;
        logic [1:0]  beat;
        logic [127:0] data;
    } l2_transfer_t;

    class bank_state;
        int          index;
        miss         present[$];
        miss         pending[$];
        line_fetch   fetches[bit [33:0]];
        line_fetch   live[$];
        displaced_t  displaced[$];
        miss         tag_owner[128];
        bit          installed[bit [33:0]];
        longint      installed_cycle[bit [33:0]];
        logic [511:0] l1_data[bit [33:0]];
        logic [511:0] arch[bit [33:0]];
        int          misses_since_install[bit [33:0]];
        line_fetch   fill_current;
        line_fetch   install_queue[$];
        longint      last_store_accept;
        longint      last_beat_sent;
        longint      last_search_cycle;
        bit          replay_now;
        bit          valid_out;
        miss         presented;
        int          burst_taken;
        longint      burst_first_cycle;
        longint      burst_last_cycle;
        int          next_line_number;

        function new(int bank_index);
            index = bank_index;
            fill_current = null;
            last_store_accept = -1000;
            last_beat_sent = -1000;
            last_search_cycle = -1000;
            replay_now = 0;
            valid_out = 0;
            presented = null;
            burst_taken = 0;
            burst_first_cycle = -1;
            burst_last_cycle = -1;
            next_line_number = 1;
            for (int t = 0; t < 128; t++)
                tag_owner[t] = null;
        endfunction

        function line_fetch current_fetch(logic [33:0] line);
            if (fetches.exists(line))
                return fetches[line];
            return null;
        endfunction

        function bit is_installed(logic [33:0] line);
            return installed.exists(line) && installed[line];
        endfunction

        function int free_tag();
            for (int t = 0; t < 128; t++)
                if (tag_owner[t] == null)
                    return t;
            return -1;
        endfunction

        function logic [511:0] arch_line(logic [33:0] line);
            if (arch.exists(line))
                return arch[line];
            return l2_line(line);
        endfunction
    endclass

    class reference_model;
        bank_state    banks[BANKS];
        random_source rng;
        longint       now;
        int           errors;
        int           serial;
        phase_t       phase;
        longint       reset_enter_cycle;
        longint       reset_leave_cycle;
        longint       ready_open_cycle;
        longint       quiet_count_from;
        longint       quiet_count_to;
        longint       last_progress;
        int           resets;

        // l2 model
        l2_read       reads[$];
        l2_read       read_by_id[128];
        l2_policy_t   policy[bit [33:0]];
        l2_policy_t   default_policy;
        int           l2_ready_percent;
        longint       l2_ready_low_until;
        l2_transfer_t raw_queue[$];
        int           gap_percent;
        bit           l2_req_was_stalled;
        logic [6:0]   l2_req_last_id;
        logic [33:0]  l2_req_last_addr;
        bit           l2_req_last_type;
        longint       dropped_sent[$];
        int           line_reads_accepted;

        // configuration
        bit           cfg_outstanding;
        bit           cfg_answered;
        logic [7:0]   cfg_index;
        longint       cfg_packet_cycle;
        int           cfg_reads_at_packet;
        logic [31:0]  cfg_value;
        longint       cfg_answer_cycle;
        bit           bist_active;
        longint       bist_start_cycle;
        longint       bist_ready_high_cycle;
        bit           bist_ever_started;
        longint       ready_grace_until;

        // generators
        bit           random_traffic;
        int           issue_percent;
        int           store_percent;
        int           evict_percent;
        int           pool_lines;
        logic [33:0]  pool[BANKS][$];
        bit           burst_mode;

        function new(longint seed);
            rng = new(seed);
            for (int k = 0; k < BANKS; k++)
                banks[k] = new(k);
            now = 0;
            errors = 0;
            serial = 0;
            phase = PHASE_FALLING;
            reset_enter_cycle = 1 << 40;
            reset_leave_cycle = -1;
            ready_open_cycle = 1 << 40;
            quiet_count_from = 1 << 40;
            quiet_count_to = -1;
            last_progress = 0;
            resets = 0;
            for (int i = 0; i < 128; i++)
                read_by_id[i] = null;
            default_policy.hold_all = 0;
            default_policy.hold_last = 0;
            default_policy.in_order = 0;
            default_policy.latency_min = 8;
            default_policy.latency_max = 60;
            l2_ready_percent = 100;
            l2_ready_low_until = -1;
            gap_percent = 0;
            l2_req_was_stalled = 0;
            l2_req_last_id = '0;
            l2_req_last_addr = '0;
            l2_req_last_type = 0;
            line_reads_accepted = 0;
            cfg_outstanding = 0;
            cfg_answered = 0;
            cfg_index = '0;
            cfg_packet_cycle = -1;
            cfg_reads_at_packet = 0;
            cfg_value = '0;
            cfg_answer_cycle = -1;
            bist_active = 0;
            bist_start_cycle = -1;
            bist_ready_high_cycle = -1;
            bist_ever_started = 0;
            ready_grace_until = -1;
            random_traffic = 0;
            issue_percent = 50;
            store_percent = 40;
            evict_percent = 2;
            pool_lines = 20;
            burst_mode = 0;
        endfunction

        function void error(int bank, string text);
            errors++;
            if (errors <= 40) begin
                if (bank >= 0)
                    $display("BENCH FAIL cycle %0d bank %0d: %s", now, bank, text);
                else
                    $display("BENCH FAIL cycle %0d: %s", now, text);
            end
        endfunction

        // line addresses carry their bank in bits 2:0
        function logic [33:0] fresh_line(int bank);
            logic [33:0] line;
            line = {mix64({32'(bank), 32'(banks[bank].next_line_number)})[30:0], 3'(bank)};
            banks[bank].next_line_number++;
            return line;
        endfunction

        function bit checking();
            return phase == PHASE_RUN || phase == PHASE_FALLING;
        endfunction

        // misses issued by the runs
        function miss make_miss(int bank, logic [39:0] addr, bit store, logic [1:0] size, logic [63:0] data);
            miss m;
            m = new();
            serial++;
            m.serial = serial;
            m.bank = bank;
            m.size = size;
            m.addr = {addr[39:3], addr[2:0] & ~3'((8'd1 << size) - 8'd1)};
            m.store = store;
            m.data = store ? data : 64'd0;
            m.mask = store ? store_mask(m.addr, size) : 8'h00;
            m.tag = '0;
            return m;
        endfunction

        function bit issue(miss m, int chosen_tag = -1);
            bank_state b;
            int tag;
            b = banks[m.bank];
            if (!m.store) begin
                tag = chosen_tag >= 0 && b.tag_owner[chosen_tag] == null ? chosen_tag : b.free_tag();
                if (tag < 0)
                    return 0;
                m.tag = 7'(tag);
                b.tag_owner[tag] = m;
            end else begin
                m.tag = 7'(rng.below(128));
            end
            b.present.push_back(m);
            return 1;
        endfunction

        // filter and occupancy bounds
        function bit filter_may_hit(bank_state b, logic [33:0] line);
            bit hit0;
            bit hit1;
            hit0 = 0;
            hit1 = 0;
            foreach (b.displaced[i]) begin
                if (b.displaced[i].until_cycle >= now) begin
                    if (filter_index0(b.displaced[i].line) == filter_index0(line))
                        hit0 = 1;
                    if (filter_index1(b.displaced[i].line) == filter_index1(line))
                        hit1 = 1;
                end
            end
            return hit0 && hit1;
        endfunction

        function int live_upper_bound(bank_state b);
            int count;
            count = 0;
            foreach (b.live[i])
                if (!b.live[i].retired || b.live[i].retire_cycle + 16 >= now)
                    count++;
            return count;
        endfunction

        function int occupied_lower_bound(bank_state b);
            int count;
            count = 0;
            foreach (b.live[i])
                if (b.live[i].fills_seen < 4)
                    count++;
            return count;
        endfunction

        function bit may_search(bank_state b, miss m);
            line_fetch f;
            f = b.current_fetch(m.line());
            if (f != null && !f.possibly_displaced)
                return 0;
            return filter_may_hit(b, m.line());
        endfunction

        function expectation_t predict(bank_state b, miss m);
            line_fetch f;
            f = b.current_fetch(m.line());
            if (f != null) begin
                if (f.fills_seen > 0 && f.first_fill_cycle <= now - 1)
                    return EXPECT_REPLAY;
                if (f.beats_sent == 4)
                    return EXPECT_ANY;
                if (m.store || f.loads < SHARED_SUBENTRIES)
                    return EXPECT_TAKEN;
                if (f.loads >= LOAD_SUBENTRIES)
                    return EXPECT_REPLAY;
                if (f.possibly_displaced)
                    return EXPECT_ANY;
                return EXPECT_TAKEN;
            end
            if (occupied_lower_bound(b) >= BUFFER_LINES)
                return EXPECT_REPLAY;
            if (live_upper_bound(b) < DEDICATED_ENTRIES && !filter_may_hit(b, m.line()))
                return EXPECT_TAKEN;
            return EXPECT_ANY;
        endfunction

        // decisions
        function void take(bank_state b, miss m);
            line_fetch f;
            f = b.current_fetch(m.line());
            if (f == null) begin
                if (live_upper_bound(b) >= DEDICATED_ENTRIES) begin
                    foreach (b.live[i]) begin
                        line_fetch v;
                        v = b.live[i];
                        if (!v.retired && !v.possibly_displaced && v.loads < SHARED_SUBENTRIES && v.fills_seen == 0) begin
                            displaced_t d;
                            v.possibly_displaced = 1;
                            d.line = v.line;
                            d.until_cycle = 1 << 40;
                            b.displaced.push_back(d);
                        end
                    end
                end
                f = new(b.index, m.line(), now);
                b.fetches[m.line()] = f;
                b.live.push_back(f);
                foreach (reads[i])
                    if (!reads[i].stale && reads[i].fetch == null && reads[i].line == m.line() && reads[i].id[6:4] == 3'(b.index)) begin
                        reads[i].fetch = f;
                        f.read_seen = 1;
                        f.read_id = reads[i].id;
                        f.beats_sent = reads[i].sent_count;
                    end
            end else if (f.fills_seen > 0) begin
                error(b.index, $sformatf("%s taken after its line's delivery began", m.describe()));
            end
            m.taken = 1;
            m.fetch = f;
            if (m.store) begin
                for (int j = 0; j < 8; j++)
                    if (m.mask[j])
                        f.image[8*({m.addr[5:3], 3'd0} + j) +: 8] = m.data[8*j +: 8];
                f.stores++;
                apply_arch(b, m);
            end else begin
                f.loads++;
                f.load_list.push_back(m);
                if (m.returned) begin
                    b.tag_owner[m.tag] = null;
                    if (f.finalized)
                        check_load(b, m);
                end
            end
            if (m.in_burst)
                b.burst_taken++;
        endfunction

        function void apply_arch(bank_state b, miss m);
            logic [511:0] value;
            value = b.arch_line(m.line());
            for (int j = 0; j < 8; j++)
                if (m.mask[j])
                    value[8*({m.addr[5:3], 3'd0} + j) +: 8] = m.data[8*j +: 8];
            b.arch[m.line()] = value;
        endfunction

        function void decide(bank_state b, bit replay);
            miss m;
            expectation_t expected;
            if (b.pending.size() == 0) begin
                error(b.index, "decision with no accepted miss waiting for one");
                return;
            end
            m = b.pending.pop_front();
            m.decision_cycle = now;
            m.latency = int'(now - m.accept_cycle);
            m.may_search |= may_search(b, m);
            if (m.latency < 2)
                error(b.index, $sformatf("%s decided %0d cycles after acceptance", m.describe(), m.latency));
            else if (!m.may_search && !m.may_be_held && m.latency != 2)
                error(b.index, $sformatf("%s decided after %0d cycles, without a search it must be 2", m.describe(), m.latency));
            if (m.directed_latency > 0 && m.latency != m.directed_latency)
                error(b.index, $sformatf("%s decided after %0d cycles, expected %0d", m.describe(), m.latency, m.directed_latency));
            expected = m.directed != EXPECT_ANY ? m.directed : predict(b, m);
            if (expected == EXPECT_TAKEN && replay)
                error(b.index, $sformatf("%s replayed, expected taken", m.describe()));
            if (expected == EXPECT_REPLAY && !replay)
                error(b.index, $sformatf("%s taken, expected replay", m.describe()));
            m.directed = EXPECT_ANY;
            m.directed_latency = 0;
            if (!replay) begin
                take(b, m);
                return;
            end
            b.replay_now = 1;
            m.replays++;
            m.accepted = 0;
            if (m.returned)
                error(b.index, $sformatf("%s returned data and was then replayed", m.describe()));
            for (int i = b.pending.size() - 1; i >= 0; i--) begin
                miss c;
                c = b.pending[i];
                c.accepted = 0;
                if (c.returned)
                    error(b.index, $sformatf("%s returned data and was then cancelled", c.describe()));
                b.present.push_front(c);
            end
            b.pending.delete();
            b.present.push_front(m);
        endfunction

        // load returns
        function logic [63:0] expected_load(line_fetch f, miss m);
            logic [63:0] value;
            int bytes;
            value = '0;
            bytes = 1 << m.size;
            for (int j = 0; j < bytes; j++)
                value[8*j +: 8] = f.image[8*(int'(m.addr[5:0]) + j) +: 8];
            return value;
        endfunction

        function void check_load(bank_state b, miss m);
            logic [63:0] expected;
            expected = expected_load(m.fetch, m);
            if (m.return_data !== expected)
                error(b.index, $sformatf("%s returned %h in cycle %0d, expected %h", m.describe(), m.return_data, m.return_cycle, expected));
        endfunction

        function void observe_load(bank_state b, logic [6:0] tag, logic [63:0] data);
            miss m;
            m = b.tag_owner[tag];
            if (m == null || !m.accepted || m.store) begin
                error(b.index, $sformatf("load return with tag %0d, which has no taken load", tag));
                return;
            end
            if (m.returned) begin
                error(b.index, $sformatf("%s returned twice", m.describe()));
                return;
            end
            m.returned = 1;
            m.return_cycle = now;
            m.return_data = data;
            if (m.taken) begin
                b.tag_owner[tag] = null;
                if (m.fetch.finalized)
                    check_load(b, m);
            end
        endfunction

        // fill beats to the l1 bank
        function void observe_fill(bank_state b, logic [33:0] addr, logic [1:0] beat, logic [127:0] data, bit dirty);
            line_fetch f;
            if (b.fill_current == null) begin
                f = b.current_fetch(addr);
                if (f == null) begin
                    error(b.index, $sformatf("fill beat for line %h, which has no taken miss", addr));
                    return;
                end
                if (beat != 2'd0) begin
                    error(b.index, $sformatf("line %h starts with fill beat %0d", addr, beat));
                    return;
                end
                if (f.fills_seen != 0) begin
                    error(b.index, $sformatf("line %h delivered twice", addr));
                    return;
                end
                if (f.beats_sent < 4)
                    error(b.index, $sformatf("line %h delivered before the l2 sent its four beats", addr));
                f.first_fill_cycle = now;
                f.delivered_dirty = dirty;
                b.fill_current = f;
            end else begin
                f = b.fill_current;
                if (addr != f.line) begin
                    error(b.index, $sformatf("fill beat of line %h interleaves with line %h", addr, f.line));
                    return;
                end
                if (beat != 2'(f.fills_seen))
                    error(b.index, $sformatf("line %h fill beat %0d follows beat %0d", addr, beat, f.fills_seen - 1));
                if (dirty != f.delivered_dirty)
                    error(b.index, $sformatf("line %h fill_dirty changes within the line", addr));
            end
            f.delivered[128*f.fills_seen +: 128] = data;
            f.fills_seen++;
            if (f.fills_seen == 4) begin
                f.last_fill_cycle = now;
                b.fill_current = null;
                b.install_queue.push_back(f);
            end
        endfunction

        function void finalize(bank_state b, line_fetch f);
            f.finalized = 1;
            if (f.delivered !== f.image) begin
                for (int i = 0; i < 64; i++)
                    if (f.delivered[8*i +: 8] !== f.image[8*i +: 8]) begin
                        logic [511:0] original;
                        original = l2_line(f.line);
                        error(b.index, $sformatf("line %h byte %0d delivered %h, expected %h (l2 %h, %0d stores taken)",
                                                 f.line, i, f.delivered[8*i +: 8], f.image[8*i +: 8],
                                                 original[8*i +: 8], f.stores));
                        break;
                    end
            end
            if (f.delivered_dirty != (f.stores > 0))
                error(b.index, $sformatf("line %h fill_dirty %0d with %0d stores taken", f.line, f.delivered_dirty, f.stores));
            foreach (f.load_list[i])
                if (f.load_list[i].returned)
                    check_load(b, f.load_list[i]);
            if (b.fetches.exists(f.line) && b.fetches[f.line] == f)
                b.fetches.delete(f.line);
        endfunction

        function void retire_lines(bank_state b);
            foreach (b.live[i]) begin
                line_fetch f;
                f = b.live[i];
                if (f.fills_seen == 4 && !f.finalized) begin
                    bit open;
                    open = 0;
                    foreach (b.pending[j])
                        if (b.pending[j].accept_cycle <= f.last_fill_cycle)
                            open = 1;
                    if (!open)
                        finalize(b, f);
                end
                if (f.finalized && !f.retired) begin
                    bit waiting;
                    waiting = 0;
                    foreach (f.load_list[j])
                        if (!f.load_list[j].returned)
                            waiting = 1;
                    if (!waiting) begin
                        f.retired = 1;
                        f.retire_cycle = now;
                        foreach (b.displaced[j])
                            if (b.displaced[j].line == f.line && b.displaced[j].until_cycle > now)
                                b.displaced[j].until_cycle = now + 64;
                    end
                end
            end
            for (int i = b.live.size() - 1; i >= 0; i--)
                if (b.live[i].retired && b.live[i].retire_cycle + 200 < now)
                    b.live.delete(i);
            for (int i = b.displaced.size() - 1; i >= 0; i--)
                if (b.displaced[i].until_cycle < now)
                    b.displaced.delete(i);
        endfunction

        // the l1 bank installs a line after its last beat and runs later accesses on its own array
        function void install(bank_state b, line_fetch f);
            b.installed[f.line] = 1;
            b.installed_cycle[f.line] = now;
            b.l1_data[f.line] = f.delivered;
            b.misses_since_install[f.line] = 0;
        endfunction

        function void execute_locally(bank_state b, miss m);
            logic [511:0] value;
            if (m.store) begin
                value = b.l1_data[m.line()];
                for (int j = 0; j < 8; j++)
                    if (m.mask[j])
                        value[8*({m.addr[5:3], 3'd0} + j) +: 8] = m.data[8*j +: 8];
                b.l1_data[m.line()] = value;
                apply_arch(b, m);
            end else begin
                b.tag_owner[m.tag] = null;
            end
        endfunction

        function void evict(bank_state b, logic [33:0] line);
            b.installed[line] = 0;
            b.arch.delete(line);
        endfunction

        // bank port drive and acceptance
        function void drive_bank(bank_state b, bit ready, output bit valid, output logic [39:0] addr,
                                 output logic [6:0] tag, output logic [1:0] size, output bit store,
                                 output logic [63:0] data, output logic [7:0] mask);
            miss m;
            valid = 0;
            addr = '0;
            tag = '0;
            size = '0;
            store = 0;
            data = '0;
            mask = '0;
            while (b.present.size() > 0 && b.pending.size() == 0 && b.is_installed(b.present[0].line())) begin
                m = b.present.pop_front();
                execute_locally(b, m);
            end
            if (phase == PHASE_RESET || phase == PHASE_QUIET && now + 8 < ready_open_cycle || b.present.size() == 0
                || b.is_installed(b.present[0].line())) begin
                b.valid_out = 0;
                b.presented = null;
                return;
            end
            m = b.present[0];
            valid = 1;
            addr = m.addr;
            tag = m.tag;
            size = m.size;
            store = m.store;
            data = m.data;
            mask = m.mask;
            b.valid_out = 1;
            b.presented = m;
            if (m.in_burst && b.burst_first_cycle < 0)
                b.burst_first_cycle = now;
            if (!ready)
                return;
            void'(b.present.pop_front());
            m.presentations++;
            m.accepted = 1;
            m.accept_cycle = now;
            m.may_search = may_search(b, m);
            m.may_be_held = 0;
            foreach (b.pending[i]) begin
                b.pending[i].may_search |= may_search(b, b.pending[i]);
                if (b.pending[i].may_search)
                    m.may_be_held = 1;
            end
            if (m.may_search)
                b.last_search_cycle = now;
            if (m.store)
                b.last_store_accept = now;
            if (m.in_burst)
                b.burst_last_cycle = now;
            if (b.misses_since_install.exists(m.line()))
                b.misses_since_install[m.line()]++;
            b.pending.push_back(m);
            last_progress = now;
        endfunction

        // ready is high unless one of the interface's reasons holds
        function void check_ready(bank_state b, bit ready);
            if (phase == PHASE_RESET || phase == PHASE_QUIET) begin
                if (ready)
                    error(b.index, "req_ready high in reset or in the quiet period");
                return;
            end
            if (phase != PHASE_RUN)
                return;
            if (now == ready_open_cycle && !ready)
                error(b.index, $sformatf("req_ready low before edge P + Q = %0d after reset", RESET_STAGES + QUIET_CYCLES));
            if (b.replay_now && ready)
                error(b.index, "req_ready high in the cycle of a replay decision");
            if (bist_active && ready && now >= bist_start_cycle + 5 && bist_ready_high_cycle < 0)
                bist_ready_high_cycle = now;
            if (ready || b.replay_now || bist_active || now < ready_grace_until)
                return;
            if (b.displaced.size() > 0 || now < b.last_search_cycle + 40)
                return;
            foreach (b.pending[i])
                if (b.pending[i].may_search)
                    return;
            // the store queue writes a store in every cycle that no fill beat takes the port, so it can fill up only
            // behind fill beats
            if (now < b.last_store_accept + 200 && now < b.last_beat_sent + 12)
                return;
            error(b.index, "req_ready low with no search, store queue, replay, reset or test to hold it");
        endfunction

        // l2 request channel
        function void schedule_read(l2_read r);
            l2_policy_t p;
            int permutation[4];
            p = policy.exists(r.line) ? policy[r.line] : default_policy;
            for (int i = 0; i < 4; i++)
                permutation[i] = i;
            if (!p.in_order)
                for (int i = 3; i > 0; i--) begin
                    int j;
                    int t;
                    j = rng.below(i + 1);
                    t = permutation[i];
                    permutation[i] = permutation[j];
                    permutation[j] = t;
                end
            // beats go in the order drawn, so release times rise, and the backlog limit keeps them inside the bound
            for (int i = 0; i < 4; i++) begin
                r.order[i] = permutation[i];
                r.release_cycle[i] = now + rng.between(p.latency_min, p.latency_max < L2_READ_BOUND / 2 ? p.latency_max : L2_READ_BOUND / 2);
                if (i > 0 && r.release_cycle[i] < r.release_cycle[i - 1])
                    r.release_cycle[i] = r.release_cycle[i - 1];
            end
            r.hold_all = p.hold_all;
            r.hold_last = p.hold_last;
        endfunction

        function void accept_line_read(logic [6:0] id, logic [33:0] line);
            l2_read r;
            bank_state b;
            int k;
            k = int'(id[6:4]);
            b = banks[k];
            line_reads_accepted++;
            if (line[2:0] != 3'(k))
                error(k, $sformatf("line read for %h with id %h, whose bank is not the line's", line, id));
            if (read_by_id[id] != null)
                error(k, $sformatf("second line read with id %h while one is outstanding", id));
            foreach (reads[i])
                if (!reads[i].stale && reads[i].line == line && reads[i].sent_count < 4)
                    error(k, $sformatf("line %h read again while its first read is outstanding", line));
            if (b.is_installed(line) && b.misses_since_install[line] == 0)
                error(k, $sformatf("line %h read again after the l1 bank installed it", line));
            begin
                bit known;
                known = 0;
                foreach (b.pending[i])
                    if (b.pending[i].line() == line)
                        known = 1;
                if (b.current_fetch(line) != null)
                    known = 1;
                if (!known)
                    error(k, $sformatf("line read for %h with no accepted miss to it", line));
            end
            r = new();
            r.id = int'(id);
            r.line = line;
            r.accept_cycle = now;
            r.fetch = b.current_fetch(line);
            if (r.fetch != null) begin
                if (r.fetch.read_seen)
                    error(k, $sformatf("line %h read twice for one allocation", line));
                r.fetch.read_seen = 1;
                r.fetch.read_id = int'(id);
            end
            schedule_read(r);
            reads.push_back(r);
            read_by_id[id] = r;
        endfunction

        function void check_config_answer(logic [6:0] id, logic [33:0] value);
            logic [31:0] expected;
            bit exact;
            if (!cfg_outstanding) begin
                error(-1, $sformatf("configuration answer %h for index %h with no read outstanding", value, id));
                return;
            end
            cfg_outstanding = 0;
            cfg_answered = 1;
            cfg_value = value[31:0];
            cfg_answer_cycle = now;
            if (id != cfg_index[6:0])
                error(-1, $sformatf("configuration answer carries index %h for a read of %h", id, cfg_index));
            if (value[33:32] != 2'b00)
                error(-1, "configuration answer bits 33:32 are not zero");
            if (line_reads_accepted - cfg_reads_at_packet > BANKS + 3)
                error(-1, $sformatf("configuration answer waited behind %0d line reads", line_reads_accepted - cfg_reads_at_packet));
            exact = 1;
            case (cfg_index)
                8'd0: expected = ID_VALUE;
                8'd1, 8'd2, 8'd3: begin
                    exact = !bist_ever_started;
                    expected = '0;
                end
                8'd4: begin
                    int low;
                    int high;
                    low = 0;
                    high = 0;
                    foreach (dropped_sent[i]) begin
                        if (dropped_sent[i] <= cfg_packet_cycle - 6)
                            low++;
                        if (dropped_sent[i] <= cfg_packet_cycle + 6)
                            high++;
                    end
                    if (low > 16'hffff)
                        low = 16'hffff;
                    if (high > 16'hffff)
                        high = 16'hffff;
                    exact = 0;
                    if (value[31:0] < 32'(low) || value[31:0] > 32'(high))
                        error(-1, $sformatf("DROPPED_BEATS reads %0d, expected %0d to %0d", value[31:0], low, high));
                end
                default: expected = '0;
            endcase
            if (exact && value[31:0] !== expected)
                error(-1, $sformatf("register %h reads %h, expected %h", cfg_index, value[31:0], expected));
        endfunction

        // the response channel returns one beat a cycle, so reads are refused while the backlog is long
        function bit drive_l2_ready();
            int backlog;
            if (phase != PHASE_RUN || now <= l2_ready_low_until)
                return 0;
            backlog = 0;
            foreach (reads[i])
                backlog += 4 - reads[i].sent_count;
            if (backlog > 80)
                return 0;
            return rng.chance(l2_ready_percent);
        endfunction

        function void observe_l2_request(bit valid, bit ready, bit kind, logic [6:0] id, logic [33:0] addr);
            if (phase == PHASE_RESET || phase == PHASE_QUIET) begin
                if (valid)
                    error(-1, "l2_req_valid high in reset or in the quiet period");
                l2_req_was_stalled = 0;
                return;
            end
            if (phase == PHASE_RUN && l2_req_was_stalled) begin
                if (!valid)
                    error(-1, "l2 request withdrawn before it was accepted");
                else if (kind != l2_req_last_type || id != l2_req_last_id || addr != l2_req_last_addr)
                    error(-1, "l2 request changed before it was accepted");
            end
            l2_req_was_stalled = valid && !ready;
            l2_req_last_type = kind;
            l2_req_last_id = id;
            l2_req_last_addr = addr;
            if (!valid || !ready)
                return;
            last_progress = now;
            if (kind == 1'b0)
                accept_line_read(id, addr);
            else
                check_config_answer(id, addr);
        endfunction

        // l2 response channel, earliest deadline first
        function bit response_blocked();
            longint fall_edge;
            longint rise_edge;
            fall_edge = reset_enter_cycle - RESET_STAGES;
            rise_edge = reset_leave_cycle - RESET_STAGES;
            if (now >= fall_edge - 2 && now <= fall_edge + 8)
                return 1;
            if (reset_leave_cycle >= 0 && now >= rise_edge - 2 && now <= rise_edge + 8)
                return 1;
            if (phase == PHASE_QUIET && now > quiet_count_to)
                return 1;
            return 0;
        endfunction

        function l2_transfer_t drive_l2_response();
            l2_transfer_t t;
            l2_read best;
            int best_slot;
            longint best_deadline;
            t.valid = 0;
            t.packet = 0;
            t.id = '0;
            t.beat = '0;
            t.data = '0;
            if (raw_queue.size() > 0 && raw_queue[0].packet) begin
                t = raw_queue.pop_front();
                note_packet(t);
                return t;
            end
            if (response_blocked())
                return t;
            if (raw_queue.size() > 0) begin
                t = raw_queue.pop_front();
                note_dropped_beat();
                return t;
            end
            best = null;
            best_slot = 0;
            best_deadline = 0;
            foreach (reads[i]) begin
                l2_read r;
                int slot;
                r = reads[i];
                if (r.sent_count == 4 || r.hold_all)
                    continue;
                slot = r.sent_count;
                if (slot == 3 && r.hold_last)
                    continue;
                if (r.release_cycle[slot] > now)
                    continue;
                if (best == null || r.accept_cycle < best_deadline) begin
                    best = r;
                    best_slot = slot;
                    best_deadline = r.accept_cycle;
                end
            end
            if (best == null)
                return t;
            if (gap_percent > 0 && best.accept_cycle + L2_READ_BOUND - now > 60 && rng.chance(gap_percent))
                return t;
            t.valid = 1;
            t.packet = 0;
            t.id = 7'(best.id);
            t.beat = 2'(best.order[best_slot]);
            t.data = l2_line(best.line) >> (128 * best.order[best_slot]);
            best.sent[best_slot] = 1;
            best.sent_cycle[best_slot] = now;
            best.sent_count++;
            if (best.fetch != null && !best.stale) begin
                best.fetch.beats_sent = best.sent_count;
                if (best.sent_count == 4)
                    best.fetch.fourth_sent_cycle = now;
            end
            if (best.sent_count == 4 && read_by_id[best.id] == best)
                read_by_id[best.id] = null;
            banks[best.id >> 4].last_beat_sent = now;
            last_progress = now;
            if (best.stale)
                note_dropped_beat();
            return t;
        endfunction

        // a beat in reset is lost uncounted, one in the quiet period or with no read outstanding is counted
        function void note_dropped_beat();
            if (phase == PHASE_RUN || phase == PHASE_QUIET && now >= quiet_count_from && now <= quiet_count_to)
                dropped_sent.push_back(now);
        endfunction

        // beats for ids that have no read outstanding, sent while no read can be accepted
        function bit inject_dropped_beat(int k, logic [1:0] beat);
            l2_transfer_t t;
            for (int slot = 0; slot < 16; slot++) begin
                int id;
                bit busy;
                id = k * 16 + ((slot + rng.below(16)) % 16);
                busy = read_by_id[id] != null;
                foreach (reads[i])
                    if (reads[i].id == id && reads[i].sent_count < 4)
                        busy = 1;
                if (!busy) begin
                    t.valid = 1;
                    t.packet = 0;
                    t.id = 7'(id);
                    t.beat = beat;
                    t.data = {rng.next(), rng.next(), rng.next(), rng.next()};
                    raw_queue.push_back(t);
                    $display("cycle %0d: beat %0d for id %h queued, which has no read outstanding", now, beat, id);
                    if (l2_ready_low_until < now + 8)
                        l2_ready_low_until = now + 8;
                    return 1;
                end
            end
            return 0;
        endfunction

        function void note_packet(l2_transfer_t t);
            if (phase != PHASE_RUN)
                return;
            if (!t.data[8]) begin
                cfg_packet_cycle = now;
                cfg_reads_at_packet = line_reads_accepted;
            end else if (t.data[7:0] == 8'd1 && t.data[32]) begin
                if (!bist_active) begin
                    bist_active = 1;
                    bist_ever_started = 1;
                    bist_start_cycle = now;
                    bist_ready_high_cycle = -1;
                end
            end
        endfunction

        function void check_l2_deadlines();
            foreach (reads[i]) begin
                l2_read r;
                r = reads[i];
                if (r.sent_count < 4 && !r.stale && now == r.accept_cycle + L2_READ_BOUND + 1)
                    error(-1, $sformatf("bench held l2 read %h of line %h past its bound, %0d beats sent, hold %0d%0d, release %0d %0d %0d %0d",
                                        r.id, r.line, r.sent_count, r.hold_all, r.hold_last, r.release_cycle[0] - r.accept_cycle,
                                        r.release_cycle[1] - r.accept_cycle, r.release_cycle[2] - r.accept_cycle, r.release_cycle[3] - r.accept_cycle));
            end
            for (int i = reads.size() - 1; i >= 0; i--)
                if (reads[i].sent_count == 4)
                    reads.delete(i);
        endfunction

        // reset
        function void reset_falls(longint edge_cycle);
            reset_enter_cycle = edge_cycle + RESET_STAGES;
            reset_leave_cycle = -1;
            ready_open_cycle = 1 << 40;
            if (phase == PHASE_RUN)
                phase = PHASE_FALLING;
        endfunction

        // edge_cycle is the cycle that begins with edge 0, and ready is high in the cycle before edge P + Q
        function void reset_rises(longint edge_cycle);
            reset_leave_cycle = edge_cycle + RESET_STAGES;
            ready_open_cycle = edge_cycle + RESET_STAGES + QUIET_CYCLES - 1;
            quiet_count_from = edge_cycle + RESET_STAGES + 6;
            quiet_count_to = ready_open_cycle - 8;
        endfunction

        function void enter_reset();
            phase = PHASE_RESET;
            resets++;
            for (int k = 0; k < BANKS; k++) begin
                bank_state b;
                b = banks[k];
                b.present.delete();
                b.pending.delete();
                b.fetches.delete();
                b.live.delete();
                b.displaced.delete();
                b.installed.delete();
                b.installed_cycle.delete();
                b.l1_data.delete();
                b.arch.delete();
                b.misses_since_install.delete();
                b.install_queue.delete();
                b.fill_current = null;
                for (int t = 0; t < 128; t++)
                    b.tag_owner[t] = null;
                b.last_store_accept = -1000;
                b.last_search_cycle = -1000;
            end
            foreach (reads[i])
                reads[i].stale = 1;
            for (int i = 0; i < 128; i++)
                read_by_id[i] = null;
            raw_queue.delete();
            dropped_sent.delete();
            cfg_outstanding = 0;
            bist_active = 0;
            bist_start_cycle = -1;
            bist_ever_started = 0;
            l2_req_was_stalled = 0;
        endfunction

        function void advance_phase();
            if ((phase == PHASE_FALLING || phase == PHASE_QUIET) && now >= reset_enter_cycle && reset_enter_cycle > reset_leave_cycle
                || phase == PHASE_FALLING && now >= reset_enter_cycle)
                enter_reset();
            if (phase == PHASE_RESET && reset_leave_cycle >= reset_enter_cycle && now >= reset_leave_cycle)
                phase = PHASE_QUIET;
            if (phase == PHASE_QUIET && now >= ready_open_cycle)
                phase = PHASE_RUN;
        endfunction

        function void check_quiet_outputs(int k, bit resp_valid, bit ld_valid, bit fill_valid);
            if (phase != PHASE_RESET && phase != PHASE_QUIET)
                return;
            if (resp_valid || ld_valid || fill_valid)
                error(k, "decision, load return or fill beat in reset or in the quiet period");
        endfunction

        // random traffic
        function void build_pools();
            for (int k = 0; k < BANKS; k++) begin
                pool[k].delete();
                for (int i = 0; i < pool_lines; i++)
                    pool[k].push_back(fresh_line(k));
            end
        endfunction

        function miss random_miss(int k, logic [33:0] line);
            logic [1:0] size;
            logic [5:0] offset;
            bit store;
            size = 2'(rng.below(4));
            offset = 6'(rng.below(64));
            store = rng.chance(store_percent);
            return make_miss(k, {line, offset}, store, size, {rng.next(), rng.next()});
        endfunction

        function void generate_random(int k);
            bank_state b;
            logic [33:0] line;
            bit busy;
            b = banks[k];
            if (phase != PHASE_RUN && !(phase == PHASE_QUIET && now + 8 >= ready_open_cycle))
                return;
            if (b.present.size() >= 3 || !rng.chance(issue_percent))
                return;
            line = pool[k][rng.below(pool[k].size())];
            if (b.is_installed(line)) begin
                busy = b.installed_cycle[line] + 100 > now;
                foreach (b.present[i])
                    if (b.present[i].line() == line)
                        busy = 1;
                foreach (b.pending[i])
                    if (b.pending[i].line() == line)
                        busy = 1;
                if (busy || !rng.chance(evict_percent * 10))
                    return;
                evict(b, line);
            end
            void'(issue(random_miss(k, line)));
        endfunction

        function bit idle();
            foreach (banks[k]) begin
                if (banks[k].present.size() > 0 || banks[k].pending.size() > 0 || banks[k].fill_current != null)
                    return 0;
                foreach (banks[k].live[i])
                    if (!banks[k].live[i].retired)
                        return 0;
            end
            foreach (reads[i])
                if (reads[i].sent_count < 4)
                    return 0;
            return !cfg_outstanding && raw_queue.size() == 0;
        endfunction

        function void end_cycle();
            for (int k = 0; k < BANKS; k++) begin
                bank_state b;
                b = banks[k];
                foreach (b.install_queue[i])
                    install(b, b.install_queue[i]);
                b.install_queue.delete();
                retire_lines(b);
                b.replay_now = 0;
            end
            check_l2_deadlines();
        endfunction

        function void final_checks();
            for (int k = 0; k < BANKS; k++) begin
                bank_state b;
                b = banks[k];
                if (b.pending.size() > 0)
                    error(k, $sformatf("%0d accepted misses never got a decision", b.pending.size()));
                if (b.present.size() > 0)
                    error(k, $sformatf("%0d misses still waiting to be presented", b.present.size()));
                foreach (b.live[i]) begin
                    line_fetch f;
                    f = b.live[i];
                    if (f.fills_seen < 4)
                        error(k, $sformatf("line %h taken in cycle %0d and never delivered", f.line, f.created_cycle));
                    foreach (f.load_list[j])
                        if (!f.load_list[j].returned)
                            error(k, $sformatf("%s taken and never returned", f.load_list[j].describe()));
                end
                foreach (b.installed[line])
                    if (b.installed[line] && b.l1_data[line] !== b.arch_line(line))
                        error(k, $sformatf("l1 line %h differs from the stores in program order", line));
            end
            foreach (reads[i])
                if (!reads[i].stale && reads[i].fetch == null)
                    error(-1, $sformatf("line read %h of line %h never matched a taken miss", reads[i].id, reads[i].line));
        endfunction
    endclass

endpackage
