// Register mirror and reference solver

    // Register and table mirror
    logic [15:0] m_threshold [32];
    logic [7:0]  m_level [32];
    logic [15:0] m_gain [256];
    logic [15:0] m_offset [256];
    logic [15:0] m_premod [256];
    logic [15:0] m_primary [256];
    bit          m_level_written [256];
    bit          m_premod_written [256];
    bit          m_primary_written [256];
    logic [15:0] m_shadow [16][5];
    logic [15:0] m_active [16][5];
    logic [15:0] m_load0, m_reset0, m_load1, m_reset1;
    logic [31:0] m_period;
    logic [10:0] m_lines;
    bit          m_control;
    bit          m_running;
    bit          m_hold_pending;
    bit          m_committed;
    bit          m_active_valid;
    bit          m_check_failed;
    bit          m_framing_error;

    localparam int F_DURATION = 0;
    localparam int F_ONON = 1;
    localparam int F_ONLEAK = 2;
    localparam int F_LEAKON = 3;
    localparam int F_LEAKLEAK = 4;

    // Slot fields the block stores. With one candidate no pair is scored, so only DURATION
    // is kept, and a weight field takes writes without effect and reads as zero.
    localparam int SLOT_FIELDS = (CANDIDATES > 1) ? 5 : 1;

    class bench_model extends bench_ring;

        // Core reset values; the SRAM tables keep their contents
        static function void mirror_core_reset();
            /*verilator unroll_disable*/
            for (int i = 0; i < 32; i++) begin
                m_threshold[i] = '0;
                m_level[i] = '0;
            end
            /*verilator unroll_disable*/
            for (int s = 0; s < 16; s++)
                for (int f = 0; f < 5; f++) begin
                    m_shadow[s][f] = '0;
                    m_active[s][f] = '0;
                end
            m_load0 = '0;
            m_reset0 = '0;
            m_load1 = '0;
            m_reset1 = '0;
            m_period = '0;
            m_lines = 11'd1080;
            m_control = 1'b0;
            m_running = 1'b0;
            m_hold_pending = 1'b0;
            m_committed = 1'b0;
            m_active_valid = 1'b0;
            m_check_failed = 1'b0;
            m_framing_error = 1'b0;
        endfunction

        static function void mirror_power_up();
            /*verilator unroll_disable*/
            for (int e = 0; e < 256; e++) begin
                m_level_written[e] = 1'b0;
                m_premod_written[e] = 1'b0;
                m_primary_written[e] = 1'b0;
                m_gain[e] = '0;
                m_offset[e] = '0;
                m_premod[e] = '0;
                m_primary[e] = '0;
            end
            mirror_core_reset();
        endfunction

        // Effect of a write that the block accepts
        static function void mirror_write(logic [15:0] address, logic [15:0] data);
            int s;
            int f;
            if (address == 16'h0001) begin
                m_control = data[0];
            end else if (address == 16'h0003) begin
                if (data[4])
                    m_check_failed = 1'b0;
                if (data[5])
                    m_framing_error = 1'b0;
            end else if (address == 16'h0004) begin
                if (data[0])
                    m_committed = 1'b1;
            end else if (address == 16'h0008) begin
                m_period[15:0] = data;
            end else if (address == 16'h0009) begin
                m_period[31:16] = data;
            end else if (address == 16'h000a) begin
                m_lines = data[10:0];
            end else if (address == 16'h000c) begin
                m_load0 = data;
            end else if (address == 16'h000d) begin
                m_reset0 = data;
            end else if (address == 16'h000e) begin
                m_load1 = data;
            end else if (address == 16'h000f) begin
                m_reset1 = data;
            end else if (address >= 16'h0100 && address < 16'h0120) begin
                m_threshold[address[4:0]] = data;
            end else if (address >= 16'h0120 && address < 16'h0140) begin
                m_level[address[4:0]] = data[7:0];
            end else if (address >= 16'h0200 && address < 16'h0280 && address[2:0] < 3'd5) begin
                s = address[6:3];
                f = address[2:0];
                if (f < SLOT_FIELDS)
                    m_shadow[s][f] = data;
            end else if (address >= 16'h1000 && address < 16'h1200) begin
                if (address[0]) begin
                    m_offset[address[8:1]] = data;
                end else begin
                    m_gain[address[8:1]] = data;
                end
                m_level_written[address[8:1]] = 1'b1;
            end else if (address >= 16'h2000 && address < 16'h2200) begin
                if (address[0]) begin
                    m_primary[address[8:1]] = data;
                    m_primary_written[address[8:1]] = 1'b1;
                end else begin
                    m_premod[address[8:1]] = data;
                    m_premod_written[address[8:1]] = 1'b1;
                end
            end else begin
                fail($sformatf("bench: mirror write to 0x%04h", address));
            end
        endfunction

        static function logic [15:0] model_status();
            return {10'd0, m_framing_error, m_check_failed, m_active_valid, m_committed,
                    m_hold_pending, m_running};
        endfunction

        // Schedule check of the shadow table
        static function bit shadow_passes();
            logic [16:0] premod_time;
            logic [16:0] primary_time;
            logic [31:0] total;
            premod_time = 17'(m_load0) + 17'(m_reset0);
            primary_time = 17'(m_load1) + 17'(m_reset1);
            total = '0;
            /*verilator unroll_disable*/
            for (int s = 0; s < 16; s++) begin
                if (17'(m_shadow[s][F_DURATION]) < premod_time || 17'(m_shadow[s][F_DURATION]) < primary_time)
                    return 1'b0;
                total += 32'(m_shadow[s][F_DURATION]);
            end
            return total <= m_period;
        endfunction

        // Check and copy of a committed shadow, at run or at a frame start
        static function bit apply_commit();
            bit passed;
            passed = shadow_passes();
            if (passed) begin
                /*verilator unroll_disable*/
                for (int s = 0; s < 16; s++)
                    for (int f = 0; f < 5; f++)
                        m_active[s][f] = m_shadow[s][f];
                m_active_valid = 1'b1;
            end else begin
                m_check_failed = 1'b1;
            end
            m_committed = 1'b0;
            return passed;
        endfunction

        // Reference solver
        static function int unsigned slot_light(logic [15:0] premod_slots, logic [15:0] primary_slots,
                                                   bit use_shadow);
            int unsigned total;
            int f;
            total = 0;
            /*verilator unroll_disable*/
            for (int s = 0; s < 16; s++) begin
                case ({premod_slots[s], primary_slots[s]})
                    2'b11: f = F_ONON;
                    2'b10: f = F_ONLEAK;
                    2'b01: f = F_LEAKON;
                    default: f = F_LEAKLEAK;
                endcase
                total += use_shadow ? m_shadow[s][f] : m_active[s][f];
            end
            return total;
        endfunction

        static function void candidate_codes(int x2, output int codes[3], output int count);
            int floor_x;
            int rounded;
            int low;
            floor_x = x2 >> 1;
            rounded = floor_x + (x2 & 1);
            if (rounded > 255)
                rounded = 255;
            count = CANDIDATES;
            codes = '{0, 0, 0};
            if (CANDIDATES == 1) begin
                codes[0] = rounded;
            end else if (CANDIDATES == 2) begin
                low = (floor_x > 254) ? 254 : floor_x;
                codes[0] = low;
                codes[1] = low + 1;
            end else begin
                low = rounded - 1;
                if (low < 0)
                    low = 0;
                if (low > 253)
                    low = 253;
                codes[0] = low;
                codes[1] = low + 1;
                codes[2] = low + 2;
            end
        endfunction

        // Slot vectors {primary, premodulator} of one target
        static function logic [31:0] ref_solve(logic [15:0] target, bit use_shadow = 1'b0);
            int level;
            longint difference;
            longint x2;
            int codes[3];
            int count;
            int best;
            longint best_score;
            longint score;

            level = 0;
            /*verilator unroll_disable*/
            for (int j = 0; j < 32; j++)
                if (target >= m_threshold[j])
                    level = m_level[j];
            if (!m_level_written[level] || !m_premod_written[level])
                fail($sformatf("bench: target 0x%04h reads unwritten level entry %0d", target, level));

            difference = longint'(target) - longint'(m_offset[level]);
            if (difference < 0)
                difference = 0;
            x2 = (difference * longint'(m_gain[level])) >>> 15;
            if (x2 > 511)
                x2 = 511;

            candidate_codes(int'(x2), codes, count);
            best = 0;
            best_score = -1;
            /*verilator unroll_disable*/
            for (int c = 0; c < count; c++) begin
                if (!m_primary_written[codes[c]])
                    fail($sformatf("bench: target 0x%04h reads unwritten map entry %0d", target, codes[c]));
                score = longint'(slot_light(m_premod[level], m_primary[codes[c]], use_shadow)) - longint'(target);
                if (score < 0)
                    score = -score;
                if (best_score < 0 || score < best_score) begin
                    best = codes[c];
                    best_score = score;
                end
            end
            return {m_primary[best], m_premod[level]};
        endfunction

    endclass
