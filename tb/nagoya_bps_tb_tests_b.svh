// Runs: ring, swap

    class bench_runs_b extends bench_runs_a;

        static task test_ring_headers();
            logic [15:0] bad_address [20] = '{
                16'h0005, 16'h0006, 16'h0007, 16'h000b, 16'h0010, 16'h00ff, 16'h0140, 16'h01ff,
                16'h0205, 16'h0207, 16'h027d, 16'h0280, 16'h02ff, 16'h0305, 16'h0380, 16'h0fff,
                16'h1200, 16'h2200, 16'h3000, 16'hffff};
            int id;

            // entries that a decoder ignoring high address bits would hit
            void'(reg_set(A_LEVEL_TABLE, 16'h1357));
            void'(reg_set(A_MAP, 16'h2468));
            ring_drain();

            // HOP above zero: passed on with HOP less one, not executed
            /*verilator unroll_disable*/
            for (int hop = 1; hop < 16; hop++)
                void'(ring_post({4'(hop), 12'h400}, A_THRESHOLD, 16'(rnd()), 1'b0, ANY, ANY));
            void'(ring_post(16'h2000, A_BLOCK_ID, 16'h0000, 1'b0, ANY, ANY));

            // DONE set: passed on unchanged with the upstream reply
            void'(ring_post(HDR_DONE | HDR_WRITE, A_THRESHOLD + 16'd1, 16'(rnd()), 1'b0, ANY, ANY, 16,
                            16'h0001, 16'h0000));
            void'(ring_post(HDR_DONE, A_BLOCK_ID, 16'h0000, 1'b0, ANY, ANY, 16, 16'h0001, 16'h4250));
            void'(ring_post(HDR_DONE, A_STATUS, 16'h0000, 1'b0, ANY, ANY, 16, 16'h0003, 16'h0000));

            // reserved header bits
            /*verilator unroll_disable*/
            for (int b = 0; b < 10; b++) begin
                void'(ring_post(HDR_WRITE | 16'(1 << b), A_THRESHOLD + 16'd2, 16'(rnd()), 1'b1, ST_ERROR, 0));
                void'(ring_post(HDR_READ | 16'(1 << b), A_BLOCK_ID, 16'h0000, 1'b1, ST_ERROR, 0));
            end

            // addresses that are not registers
            foreach (bad_address[i]) begin
                void'(post_write(bad_address[i], 16'(rnd()), ST_ERROR));
                void'(post_read(bad_address[i], 0, ST_ERROR));
            end

            // read-only registers
            void'(post_write(A_BLOCK_ID, 16'h1234, ST_ERROR));
            void'(post_write(A_STATUS, 16'h003f, ST_ERROR));
            void'(post_write(A_ACTIVE, 16'h1111, ST_ERROR));
            void'(post_write(A_ACTIVE + 16'd75, 16'h2222, ST_ERROR));
            void'(post_write(A_ACTIVE + 16'd124, 16'h3333, ST_ERROR));
            ring_drain();

            // none of the above had an effect
            /*verilator unroll_disable*/
            for (int j = 0; j < 3; j++)
                void'(post_read(A_THRESHOLD + 16'(j), m_threshold[j]));
            void'(post_read(A_BLOCK_ID, BLOCK_ID));
            void'(post_read(A_STATUS, 16'h0000));
            void'(post_read(A_ACTIVE, 16'h0000));
            void'(post_read(A_ACTIVE + 16'd75, 16'h0000));
            void'(post_read(A_ACTIVE + 16'd124, 16'h0000));
            void'(post_read(A_LEVEL_TABLE, 16'h1357));
            void'(post_read(A_MAP, 16'h2468));
            void'(post_read(A_LEVEL, m_level[0]));
            void'(post_read(A_SHADOW, m_shadow[0][0]));
            void'(post_read(A_SHADOW + 16'd124, m_shadow[15][4]));
            ring_drain();

            // words outside a packet are dropped
            ring_post_loose(1'b1, 1'b0, HDR_WRITE);
            ring_post_loose(1'b1, 1'b0, A_THRESHOLD + 16'd3);
            ring_post_loose(1'b1, 1'b0, 16'h5a5a);
            ring_post_loose(1'b0, 1'b0, 16'h0000);
            ring_post_loose(1'b1, 1'b0, HDR_READ);
            void'(post_read(A_THRESHOLD + 16'd3, m_threshold[3]));
            ring_drain();

            // a start ends a short packet, whose request still holds the node
            id = ring_post(HDR_READ, A_BLOCK_ID, 16'h0000, 1'b1, ANY, ANY, 4);
            void'(post_read(A_THRESHOLD + 16'd4, 0, ST_BUSY));
            void'(post_read(A_THRESHOLD + 16'd4, m_threshold[4]));
            ring_drain();
            if (!pkt_cut[id])
                fail("bench: the short packet was not ended by the next start");
        endtask

        static task test_ring_commit();
            plan_slot_table();
            program_slot_table();
            program_schedule();

            // a table that fails the check, committed in hold
            void'(reg_set(A_SHADOW + 16'd24, m_load1 + m_reset1 - 16'd1));
            void'(reg_set(A_COMMIT, 16'h0001));
            ring_drain();
            check_status();

            // the shadow side stays locked until the table is used or dropped
            void'(post_write(A_SHADOW + 16'd1, 16'h1234, ST_BUSY));
            void'(post_write(A_SHADOW + 16'd124, 16'h1234, ST_BUSY));
            void'(post_write(A_PERIOD_LO, 16'h0000, ST_BUSY));
            void'(post_write(A_PERIOD_HI, 16'h0000, ST_BUSY));
            /*verilator unroll_disable*/
            for (int a = 12; a < 16; a++)
                void'(post_write(16'(a), 16'h0000, ST_BUSY));
            void'(post_write(A_COMMIT, 16'h0001, ST_BUSY));
            void'(post_read(A_SHADOW + 16'd1, m_shadow[0][1]));
            void'(post_read(A_SHADOW + 16'd124, m_shadow[15][4]));
            void'(post_read(A_PERIOD_LO, m_period[15:0]));
            void'(post_read(A_LOAD0, m_load0));
            void'(reg_set(A_THRESHOLD + 16'd5, 16'(rnd())));
            void'(reg_set(A_LINES, 16'd2));
            ring_drain();
            check_status();

            // run checks the committed table, which fails
            request_run();
            check_status();
            reg_read(A_CONTROL, 16'h0000);

            // reserved bits of CONTROL, COMMIT and STATUS_CLEAR do nothing
            reg_write(A_CONTROL, 16'hfffe);
            void'(post_write(A_COMMIT, 16'hfffe, ANY));
            void'(reg_set(A_STATUS_CLEAR, 16'hffcf));
            ring_drain();
            check_status();
            reg_read(A_CONTROL, 16'h0000);

            // the shadow is open again; a frame period above 16 bits must count
            void'(reg_set(A_SHADOW + 16'd24, 16'(DURATION_UNITS[3] * TICK)));
            void'(reg_set(A_PERIOD_LO, 16'h0000));
            void'(reg_set(A_PERIOD_HI, 16'h8000));
            void'(reg_set(A_STATUS_CLEAR, 16'h0010));
            ring_drain();
            check_status();
            void'(reg_set(A_COMMIT, 16'h0001));
            ring_drain();
            request_run();
            check_status();
            /*verilator unroll_disable*/
            for (int s = 0; s < 16; s++)
                for (int f = 0; f < 5; f++)
                    void'(post_read(A_ACTIVE + 16'(8 * s + f), m_active[s][f]));
            void'(post_read(A_CONTROL, 16'h0001));
            ring_drain();

            // run again in run changes nothing; hold with no frame started stops at once
            request_run();
            check_status();
            request_hold();
            wait_hold();
            reg_read(A_CONTROL, 16'h0000);
        endtask

        // Weight fields of SHADOW and ACTIVE. The expected values are written out here rather
        // than taken from the mirror, which keeps no weights at one candidate either.
        static task test_ring_weights();
            logic [15:0] duration [16];
            logic [15:0] weight [16][5];
            logic [15:0] least;
            logic [15:0] address;
            int want;

            least = m_load0 + m_reset0;
            if (m_load1 + m_reset1 > least)
                least = m_load1 + m_reset1;
            if (m_committed || m_running || m_hold_pending || !m_active_valid)
                fail("bench: weight step needs hold with an active table and no commit");

            // duration first in even slots, weights first in odd ones
            /*verilator unroll_disable*/
            for (int s = 0; s < 16; s++) begin
                duration[s] = least + 16'(rnd_range(0, 999));
                /*verilator unroll_disable*/
                for (int f = F_ONON; f <= F_LEAKLEAK; f++)
                    weight[s][f] = 16'(rnd()) | 16'h0001;
                if (s % 2 == 0)
                    void'(post_write(A_SHADOW + 16'(8 * s), duration[s], ST_OK));
                /*verilator unroll_disable*/
                for (int f = F_ONON; f <= F_LEAKLEAK; f++)
                    void'(post_write(A_SHADOW + 16'(8 * s + f), weight[s][f], ST_OK));
                if (s % 2 == 1)
                    void'(post_write(A_SHADOW + 16'(8 * s), duration[s], ST_OK));
            end
            ring_drain();
            /*verilator unroll_disable*/
            for (int s = 0; s < 16; s++) begin
                mirror_write(A_SHADOW + 16'(8 * s), duration[s]);
                /*verilator unroll_disable*/
                for (int f = F_ONON; f <= F_LEAKLEAK; f++)
                    mirror_write(A_SHADOW + 16'(8 * s + f), weight[s][f]);
            end

            // shadow and active read back
            /*verilator unroll_disable*/
            for (int s = 0; s < 16; s++) begin
                void'(post_read(A_SHADOW + 16'(8 * s), duration[s]));
                /*verilator unroll_disable*/
                for (int f = F_ONON; f <= F_LEAKLEAK; f++) begin
                    want = (CANDIDATES > 1) ? weight[s][f] : 0;
                    void'(post_read(A_SHADOW + 16'(8 * s + f), want));
                    want = (CANDIDATES > 1) ? m_active[s][f] : 0;
                    void'(post_read(A_ACTIVE + 16'(8 * s + f), want));
                end
            end
            ring_drain();

            // committed: weight and duration writes BUSY, nothing changes
            void'(reg_set(A_COMMIT, 16'h0001));
            ring_drain();
            /*verilator unroll_disable*/
            for (int s = 0; s < 16; s++) begin
                /*verilator unroll_disable*/
                for (int f = F_DURATION; f <= F_LEAKLEAK; f++) begin
                    address = A_SHADOW + 16'(8 * s + f);
                    void'(post_write(address, ~duration[s], ST_BUSY));
                    want = (f == F_DURATION) ? duration[s] : (CANDIDATES > 1) ? weight[s][f] : 0;
                    void'(post_read(address, want));
                end
            end
            ring_drain();
            check_status();

            // run copies the committed table to ACTIVE
            request_run();
            check_status();
            /*verilator unroll_disable*/
            for (int s = 0; s < 16; s++) begin
                void'(post_read(A_ACTIVE + 16'(8 * s), duration[s]));
                /*verilator unroll_disable*/
                for (int f = F_ONON; f <= F_LEAKLEAK; f++) begin
                    want = (CANDIDATES > 1) ? weight[s][f] : 0;
                    void'(post_read(A_ACTIVE + 16'(8 * s + f), want));
                    void'(post_read(A_SHADOW + 16'(8 * s + f), want));
                end
            end
            ring_drain();
            request_hold();
            wait_hold();
        endtask

        static task test_ring();
            deadline_ns = 3.0e6;
            bench_reset();

            // reset values, back to back
            void'(post_read(A_BLOCK_ID, BLOCK_ID));
            void'(post_read(A_CONTROL, 0));
            void'(post_read(A_STATUS, 0));
            void'(post_read(A_LINES, 1080));
            /*verilator unroll_disable*/
            for (int a = 8; a < 16; a++)
                if (a != 10 && a != 11)
                    void'(post_read(16'(a), 0));
            /*verilator unroll_disable*/
            for (int j = 0; j < 32; j++) begin
                void'(post_read(A_THRESHOLD + 16'(j), 0));
                void'(post_read(A_LEVEL + 16'(j), 0));
            end
            /*verilator unroll_disable*/
            for (int s = 0; s < 16; s += 5)
                for (int f = 0; f < 5; f++) begin
                    void'(post_read(A_SHADOW + 16'(8 * s + f), 0));
                    void'(post_read(A_ACTIVE + 16'(8 * s + f), 0));
                end
            ring_drain();

            // writes, then reads that each return their own data
            /*verilator unroll_disable*/
            for (int j = 0; j < 32; j++) begin
                void'(reg_set(A_THRESHOLD + 16'(j), 16'(rnd())));
                void'(reg_set(A_LEVEL + 16'(j), 16'(rnd())));
            end
            void'(reg_set(A_LINES, 16'hffff));
            void'(reg_set(A_PERIOD_LO, 16'(rnd())));
            void'(reg_set(A_PERIOD_HI, 16'(rnd())));
            /*verilator unroll_disable*/
            for (int a = 12; a < 16; a++)
                void'(reg_set(16'(a), 16'(rnd())));
            /*verilator unroll_disable*/
            for (int s = 0; s < 16; s++)
                for (int f = 0; f < 5; f++)
                    void'(reg_set(A_SHADOW + 16'(8 * s + f), 16'(rnd())));
            // level table and map entries of one index, in both orders, so a write that
            // reaches the other table shows
            /*verilator unroll_disable*/
            for (int e = 0; e < 6; e++) begin
                int entry;
                entry = (e * 53 + 7) % 256;
                if (e % 2 == 0) begin
                    void'(reg_set(A_LEVEL_TABLE + 16'(2 * entry), 16'(rnd())));
                    void'(reg_set(A_LEVEL_TABLE + 16'(2 * entry + 1), 16'(rnd())));
                end
                void'(reg_set(A_MAP + 16'(2 * entry), 16'(rnd())));
                void'(reg_set(A_MAP + 16'(2 * entry + 1), 16'(rnd())));
                if (e % 2 == 1) begin
                    void'(reg_set(A_LEVEL_TABLE + 16'(2 * entry), 16'(rnd())));
                    void'(reg_set(A_LEVEL_TABLE + 16'(2 * entry + 1), 16'(rnd())));
                end
            end
            ring_drain();
            /*verilator unroll_disable*/
            for (int j = 0; j < 32; j++) begin
                void'(post_read(A_THRESHOLD + 16'(j), m_threshold[j]));
                void'(post_read(A_LEVEL + 16'(j), m_level[j]));
            end
            void'(post_read(A_LINES, 16'h07ff));
            void'(post_read(A_PERIOD_LO, m_period[15:0]));
            void'(post_read(A_PERIOD_HI, m_period[31:16]));
            void'(post_read(A_LOAD0, m_load0));
            void'(post_read(A_RESET0, m_reset0));
            void'(post_read(A_LOAD1, m_load1));
            void'(post_read(A_RESET1, m_reset1));
            /*verilator unroll_disable*/
            for (int s = 0; s < 16; s++)
                for (int f = 0; f < 5; f++)
                    void'(post_read(A_SHADOW + 16'(8 * s + f), m_shadow[s][f]));
            /*verilator unroll_disable*/
            for (int e = 0; e < 6; e++) begin
                int entry;
                entry = (e * 53 + 7) % 256;
                void'(post_read(A_LEVEL_TABLE + 16'(2 * entry), m_gain[entry]));
                void'(post_read(A_LEVEL_TABLE + 16'(2 * entry + 1), m_offset[entry]));
                void'(post_read(A_MAP + 16'(2 * entry), m_premod[entry]));
                void'(post_read(A_MAP + 16'(2 * entry + 1), m_primary[entry]));
            end
            ring_drain();

            test_ring_headers();
            test_ring_commit();
            test_ring_weights();
            check_registers();
        endtask

        // Targets that the active table and the shadow table solve differently
        static function void distinguish_pair(int serial);
            logic [15:0] targets [2];
            int tries;

            // One candidate takes the rounded estimate whatever the weights, so no target shows the table
            if (CANDIDATES == 1)
                return;
            /*verilator unroll_disable*/
            for (int p = 0; p < 2; p++) begin
                tries = 0;
                do begin
                    targets[p] = 16'(rnd());
                    tries++;
                end while (ref_solve(targets[p], 1'b0) == ref_solve(targets[p], 1'b1) && tries < 50000);
                if (tries >= 50000)
                    fail("bench: no target tells the two slot tables apart");
            end
            src_override[serial] = {targets[1], targets[0]};
        endfunction

        static task test_swap();
            int boundary;

            deadline_ns = 3.0e6;
            bench_reset();
            start_streaming(1'b0, 2);
            sink_mode = 0;
            src_gap_pct = 0;
            src_on = 1'b1;

            // a new shadow written across a frame start without a commit changes nothing
            wait_frame_position(64, 200);
            plan_slot_table();
            program_slot_table();

            // commit in mid-frame: the frame ends on the old table, the next starts on the new
            wait_frame_position(64, 300);
            boundary = src_serial_of(src_frame + 1, 0, 0);
            distinguish_pair(boundary - 1);
            distinguish_pair(boundary);
            distinguish_pair(boundary + 1);
            void'(reg_set(A_COMMIT, 16'h0001));
            void'(post_write(A_SHADOW + 16'd9, 16'h0000, ST_BUSY));
            void'(post_write(A_LOAD1, 16'h0000, ST_BUSY));
            void'(post_write(A_PERIOD_HI, 16'h0000, ST_BUSY));
            void'(post_write(A_COMMIT, 16'h0001, ST_BUSY));
            ring_drain();
            check_status();
            wait_frames(frames_done + 1);
            wait_frame_position(64, 300);
            check_status();
            /*verilator unroll_disable*/
            for (int s = 0; s < 16; s += 5)
                for (int f = 0; f < 5; f++)
                    void'(post_read(A_ACTIVE + 16'(8 * s + f), m_active[s][f]));
            ring_drain();

            // a failing table is dropped at the frame start and the old one stays
            plan_slot_table();
            plan_slots[5][F_DURATION] = m_load1 + m_reset1 - 16'd1;
            program_slot_table();
            wait_frame_position(64, 300);
            boundary = src_serial_of(src_frame + 1, 0, 0);
            distinguish_pair(boundary);
            void'(reg_set(A_COMMIT, 16'h0001));
            ring_drain();
            check_status();
            wait_frames(frames_done + 1);
            wait_frame_position(64, 300);
            check_status();
            void'(reg_set(A_STATUS_CLEAR, 16'h0010));
            void'(reg_set(A_SHADOW + 16'd40, 16'(DURATION_UNITS[5] * TICK)));
            ring_drain();
            check_status();

            wait_frame_position(100, 1500);
            request_hold();
            wait_hold();
            check_registers();
        endtask

    endclass
