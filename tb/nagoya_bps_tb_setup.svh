// Table plans, programming and common steps

    localparam logic [15:0] A_BLOCK_ID = 16'h0000;
    localparam logic [15:0] A_CONTROL = 16'h0001;
    localparam logic [15:0] A_STATUS = 16'h0002;
    localparam logic [15:0] A_STATUS_CLEAR = 16'h0003;
    localparam logic [15:0] A_COMMIT = 16'h0004;
    localparam logic [15:0] A_PERIOD_LO = 16'h0008;
    localparam logic [15:0] A_PERIOD_HI = 16'h0009;
    localparam logic [15:0] A_LINES = 16'h000a;
    localparam logic [15:0] A_LOAD0 = 16'h000c;
    localparam logic [15:0] A_RESET0 = 16'h000d;
    localparam logic [15:0] A_LOAD1 = 16'h000e;
    localparam logic [15:0] A_RESET1 = 16'h000f;
    localparam logic [15:0] A_THRESHOLD = 16'h0100;
    localparam logic [15:0] A_LEVEL = 16'h0120;
    localparam logic [15:0] A_SHADOW = 16'h0200;
    localparam logic [15:0] A_ACTIVE = 16'h0300;
    localparam logic [15:0] A_LEVEL_TABLE = 16'h1000;
    localparam logic [15:0] A_MAP = 16'h2000;
    localparam logic [15:0] BLOCK_ID = 16'h4250;

    localparam logic [15:0] S_RUNNING = 16'h0001;

    // PWM slots: bits 0 to 3 alone, the upper bits split into equal slots
    localparam int DURATION_UNITS [16] = '{1, 2, 4, 8, 8, 8, 16, 16, 16, 16, 16, 16, 32, 32, 32, 32};
    localparam int SLOT_BIT [16] = '{0, 1, 2, 3, 4, 4, 5, 5, 6, 6, 6, 6, 7, 7, 7, 7};
    localparam int TICK = 60;

    localparam int LEVELS = 8;

    int          used_levels [LEVELS];
    int          map_codes = 256;
    logic [15:0] plan_slots [16][5];

    // Reset pins, changed at a ring edge plus a delay, or at the edge that registers
    // one word of a packet
    bit          core_reset_change = 1'b0;
    bit          core_reset_value = 1'b1;
    real         core_reset_delay = 1.0;
    int          core_reset_word_id = -1;
    int          core_reset_word_index = 0;
    bit          ring_reset_change = 1'b0;
    bit          ring_reset_value = 1'b1;
    real         ring_reset_delay = 1.0;
    real         ring_reset_width = 0.0;
    int          ring_reset_word_id = -1;
    int          ring_reset_word_index = 0;

    class bench_setup extends bench_stream;

        static function logic [15:0] slot_vector(int code);
            logic [15:0] vector;
            vector = '0;
            /*verilator unroll_disable*/
            for (int s = 0; s < 16; s++)
                vector[s] = code[SLOT_BIT[s]];
            return vector;
        endfunction

        // Shadow address of a field, moved to DURATION where the block keeps no weights
        static function logic [15:0] stored_shadow(int slot, int field);
            return A_SHADOW + 16'(8 * slot + ((field < SLOT_FIELDS) ? field : F_DURATION));
        endfunction

        // A write the block must accept, mirrored
        static function int reg_set(logic [15:0] address, logic [15:0] data);
            mirror_write(address, data);
            return post_write(address, data, ST_OK);
        endfunction

        // Slot table with random light weights and durations that pass the check
        static function void plan_slot_table();
            /*verilator unroll_disable*/
            for (int s = 0; s < 16; s++) begin
                plan_slots[s][F_DURATION] = 16'(DURATION_UNITS[s] * TICK);
                plan_slots[s][F_ONON] = 16'(DURATION_UNITS[s] * rnd_range(200, 260));
                plan_slots[s][F_ONLEAK] = 16'(DURATION_UNITS[s] * rnd_range(1, 9));
                plan_slots[s][F_LEAKON] = 16'(DURATION_UNITS[s] * rnd_range(1, 6));
                plan_slots[s][F_LEAKLEAK] = 16'(DURATION_UNITS[s] * rnd_range(0, 2));
            end
        endfunction

        static task program_slot_table();
            /*verilator unroll_disable*/
            for (int s = 0; s < 16; s++)
                for (int f = 0; f < 5; f++)
                    void'(reg_set(A_SHADOW + 16'(8 * s + f), plan_slots[s][f]));
            ring_drain();
        endtask

        // Times that the planned durations meet with a little margin
        static task program_schedule();
            void'(reg_set(A_LOAD0, 16'(rnd_range(10, 35))));
            void'(reg_set(A_RESET0, 16'(rnd_range(5, 25))));
            void'(reg_set(A_LOAD1, 16'(rnd_range(10, 40))));
            void'(reg_set(A_RESET1, 16'(rnd_range(5, 20))));
            void'(reg_set(A_PERIOD_LO, 16'(256 * TICK + rnd_range(0, 500))));
            void'(reg_set(A_PERIOD_HI, 16'h0000));
            ring_drain();
        endtask

        // Breakpoints, level table and maps. With full set, two levels have their offset at the
        // start of one of their bands and a gain that spreads the band over the codes, one
        // spreads the whole target range over the codes, and one has a random 16-bit gain.
        // Otherwise the estimate stays below code 64 and fewer map entries are written.
        static task program_solver_tables(bit full);
            int highest;
            int x2;
            int level;
            int band;
            logic [15:0] gain;
            logic [15:0] offset;
            int base;
            int step;
            int start;
            int previous;
            int choice;
            logic [15:0] level_gain [LEVELS];
            logic [15:0] level_offset [LEVELS];

            // distinct levels, level 0 being the one below every breakpoint; neighbouring
            // bands get different levels, so every comparator decides a level
            used_levels[0] = 0;
            base = rnd_range(1, 31);
            /*verilator unroll_disable*/
            for (int i = 1; i < LEVELS; i++)
                used_levels[i] = base + 32 * (i - 1);
            // breakpoints rise in steps of 512, 1024 or 2048 from a random start
            step = 512 << rnd_range(0, 2);
            start = rnd_range(0, 65535 - 32 * step);
            previous = 0;
            /*verilator unroll_disable*/
            for (int j = 0; j < 32; j++) begin
                choice = rnd_range(0, LEVELS - 2);
                if (choice >= previous)
                    choice++;
                previous = choice;
                void'(reg_set(A_THRESHOLD + 16'(j), 16'(start + j * step + rnd_range(0, step - 1))));
                void'(reg_set(A_LEVEL + 16'(j), {8'(rnd()), 8'(used_levels[choice])}));
            end
            // breakpoints out of order, so the highest index must win
            void'(reg_set(A_THRESHOLD + 16'd20, m_threshold[18]));
            void'(reg_set(A_THRESHOLD + 16'd7, m_threshold[9] + 16'd100));

            highest = 0;
            /*verilator unroll_disable*/
            for (int i = 0; i < LEVELS; i++) begin
                level = used_levels[i];
                if (full && i % 4 == 3) begin
                    offset = 16'(rnd_range(0, 3000));
                    gain = 16'(rnd()) | 16'h0100;
                end else if (full && i % 4 == 2) begin
                    offset = 16'(rnd_range(0, 3000));
                    gain = 16'(rnd_range(200, 320));
                end else if (full) begin
                    band = -1;
                    /*verilator unroll_disable*/
                    for (int j = 0; j < 32; j++)
                        if (int'(m_level[j]) == level && (band < 0 || rnd_range(0, 3) == 0))
                            band = j;
                    offset = (band < 0 || m_threshold[band] < 16'd256) ? 16'h0000 : m_threshold[band] - 16'(rnd_range(0, 256));
                    gain = 16'(rnd_range(512, 16383));
                end else begin
                    offset = 16'(rnd_range(0, 3000));
                    gain = 16'(rnd_range(20, 60));
                end
                level_gain[i] = gain;
                level_offset[i] = offset;
                x2 = ((65535 - int'(offset)) * int'(gain)) >> 15;
                if (x2 > 511)
                    x2 = 511;
                if ((x2 >> 1) + 2 > highest)
                    highest = (x2 >> 1) + 2;
            end

            // maps first, so a level-table write that reaches a map shows in the planes
            map_codes = (full || highest > 255) ? 256 : highest + 1;
            /*verilator unroll_disable*/
            for (int code = 0; code < map_codes; code++)
                void'(reg_set(A_MAP + 16'(2 * code + 1), slot_vector(code) ^ 16'(rnd() & rnd() & rnd())));
            /*verilator unroll_disable*/
            for (int i = 0; i < LEVELS; i++) begin
                void'(reg_set(A_MAP + 16'(2 * used_levels[i]), slot_vector(used_levels[i])));
                void'(reg_set(A_LEVEL_TABLE + 16'(2 * used_levels[i]), level_gain[i]));
                void'(reg_set(A_LEVEL_TABLE + 16'(2 * used_levels[i] + 1), level_offset[i]));
            end
            ring_drain();
        endtask

        static task drive_core_reset(bit value, real delay = 1.0, int word_id = -1, int word_index = 0);
            core_reset_value = value;
            core_reset_delay = delay;
            core_reset_word_id = word_id;
            core_reset_word_index = word_index;
            core_reset_change = 1'b1;
            while (core_reset_change)
                #1;
        endtask

        // With width above zero the pin is released again after width, within the same ring cycle
        static task drive_ring_reset(bit value, real delay = 1.0, int word_id = -1, int word_index = 0,
                                     real width = 0.0);
            ring_reset_value = value;
            ring_reset_delay = delay;
            ring_reset_width = width;
            ring_reset_word_id = word_id;
            ring_reset_word_index = word_index;
            ring_reset_change = 1'b1;
            while (ring_reset_change)
                #1;
        endtask

        // Release of the power-up reset, ring domain first
        static task bench_reset();
            mirror_power_up();
            model_core_reset();
            repeat (4) @(posedge ring_clk);
            drive_ring_reset(1'b1, 1.0);
            drive_core_reset(1'b1, 7.0);
            repeat (4) @(posedge ring_clk);
            reg_read(A_BLOCK_ID, BLOCK_ID);
        endtask

        // Outcome of a run request under the mirror
        static function int run_outcome();
            if (m_hold_pending)
                return ST_BUSY;
            if (m_running)
                return ST_OK;
            if (m_committed)
                return shadow_passes() ? ST_OK : ST_ERROR;
            return m_active_valid ? ST_OK : ST_ERROR;
        endfunction

        static task request_run();
            int status;
            status = run_outcome();
            if (!m_running && !m_hold_pending) begin
                if (m_committed)
                    void'(apply_commit());
                if (status == ST_OK) begin
                    blk_run = 1'b1;
                    blk_seek = 1'b1;
                    blk_hold_req = 1'b0;
                    m_control = 1'b1;
                    m_running = 1'b1;
                end
            end
            reg_write(A_CONTROL, 16'h0001 | 16'(rnd() & 32'hfffe), status);
        endtask

        // Hold request in run; the block stops at the end of the frame
        static task request_hold();
            blk_hold_req = 1'b1;
            m_hold_pending = m_running;
            reg_write(A_CONTROL, 16'(rnd() & 32'hfffe), ST_OK);
            m_control = 1'b0;

            // Nothing of a frame taken by the time of the reply, so the block stopped at once
            if (blk_seek || (blk_line == 0 && blk_pair == 0))
                blk_run = 1'b0;
        endtask

        // Drain to hold and compare STATUS with the mirror
        static task wait_hold();
            logic [15:0] status;
            int polls;

            polls = 0;
            while (blk_run) begin
                @(negedge core_clk);
                if (++polls > 200000) begin
                    fail("the block never took the last pair of the frame");
                    bench_end();
                end
            end
            polls = 0;
            do begin
                reg_read_value(A_STATUS, status);
                if (++polls > 100) begin
                    fail($sformatf("STATUS stays 0x%04h after a hold request", status));
                    bench_end();
                end
            end while (status[1:0] != 2'b00);
            if (exp_planes.size() != 0)
                fail($sformatf("hold reached with %0d plane words still expected", exp_planes.size()));
            m_running = 1'b0;
            m_hold_pending = 1'b0;
            blk_hold_req = 1'b0;
            if (status !== model_status())
                fail($sformatf("STATUS 0x%04h in hold, expected 0x%04h", status, model_status()));
        endtask

        // Every register read back, the shadow twice because a read must not change it
        static task check_registers();
            /*verilator unroll_disable*/
            for (int field = 0; field < 80; field++) begin
                void'(post_read(A_SHADOW + 16'(8 * (field / 5) + field % 5), m_shadow[field / 5][field % 5]));
                void'(post_read(A_SHADOW + 16'(8 * (field / 5) + field % 5), m_shadow[field / 5][field % 5]));
                void'(post_read(A_ACTIVE + 16'(8 * (field / 5) + field % 5), m_active[field / 5][field % 5]));
            end
            /*verilator unroll_disable*/
            for (int j = 0; j < 32; j++) begin
                void'(post_read(A_THRESHOLD + 16'(j), m_threshold[j]));
                void'(post_read(A_LEVEL + 16'(j), m_level[j]));
            end
            void'(post_read(A_LOAD0, m_load0));
            void'(post_read(A_RESET0, m_reset0));
            void'(post_read(A_LOAD1, m_load1));
            void'(post_read(A_RESET1, m_reset1));
            void'(post_read(A_PERIOD_LO, m_period[15:0]));
            void'(post_read(A_PERIOD_HI, m_period[31:16]));
            void'(post_read(A_LINES, m_lines));
            void'(post_read(A_CONTROL, m_control));
            ring_drain();
        endtask

        static task check_status(logic [15:0] mask = 16'h003f);
            logic [15:0] status;
            reg_read_value(A_STATUS, status);
            if ((status & mask) !== (model_status() & mask) || (status & ~16'h003f) != 0)
                fail($sformatf("STATUS 0x%04h, expected 0x%04h under mask 0x%04h", status, model_status(), mask));
        endtask

        // Wait until the next processed pair sits at a frame position in [low, high]
        static task wait_frame_position(int low, int high);
            int position;
            int cycles;
            cycles = 0;
            forever begin
                @(negedge core_clk);
                position = blk_line * LINE_PAIRS + blk_pair;
                if (blk_run && !blk_seek && frames_started > 0 && position >= low && position <= high)
                    break;
                if (++cycles > 400000) begin
                    fail($sformatf("bench: frame position %0d to %0d never reached", low, high));
                    bench_end();
                end
            end
        endtask

        static task wait_frames(int count);
            int cycles;
            cycles = 0;
            while (frames_done < count) begin
                @(negedge core_clk);
                if (++cycles > 1000000) begin
                    fail($sformatf("only %0d of %0d frames taken", frames_done, count));
                    bench_end();
                end
            end
        endtask

        static task wait_planes_out();
            int cycles;
            cycles = 0;
            while (exp_planes.size() != 0) begin
                @(negedge core_clk);
                if (++cycles > 200000) begin
                    fail($sformatf("%0d plane words never came out", exp_planes.size()));
                    bench_end();
                end
            end
        endtask

        // Standard start: tables, a passing slot table, FRAME_LINES and run
        static task start_streaming(bit full, int lines);
            program_solver_tables(full);
            plan_slot_table();
            program_slot_table();
            program_schedule();
            void'(reg_set(A_LINES, 16'(lines)));
            void'(reg_set(A_COMMIT, 16'h0001));
            ring_drain();
            src_lines = lines;
            request_run();
            check_status();
        endtask

    endclass

    // Both resets are asserted before any output is judged
    initial begin
        #1;
        core_rst_n = 1'b0;
        ring_rst_n = 1'b0;
    end

    always @(posedge ring_clk) begin
        if (core_reset_change && (core_reset_word_id < 0 || (ring_in_valid
                && ring_drv_id == 16'(core_reset_word_id) && ring_drv_index == 5'(core_reset_word_index)))) begin
            #(core_reset_delay);
            core_rst_n = core_reset_value;
            core_reset_change = 1'b0;
        end
    end

    always @(posedge ring_clk) begin
        if (ring_reset_change && (ring_reset_word_id < 0 || (ring_in_valid
                && ring_drv_id == 16'(ring_reset_word_id) && ring_drv_index == 5'(ring_reset_word_index)))) begin
            #(ring_reset_delay);
            ring_rst_n = ring_reset_value;
            if (ring_reset_width > 0.0) begin
                #(ring_reset_width);
                ring_rst_n = 1'b1;
            end
            ring_reset_change = 1'b0;
        end
    end
