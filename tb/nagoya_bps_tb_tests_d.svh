// Runs: core_reset, ring_reset

    class bench_runs_d extends bench_runs_c;

        static task test_core_reset();
            logic [15:0] saved_threshold [32];
            logic [7:0]  saved_level [32];
            logic [15:0] kept;
            int id;

            deadline_ns = 3.0e6;
            bench_reset();
            start_streaming(1'b0, 2);
            sink_mode = 1;
            sink_pct = 80;
            src_gap_pct = 10;
            src_on = 1'b1;
            wait_frames(1);
            wait_frame_position(300, 1500);
            saved_threshold = m_threshold;
            saved_level = m_level;

            // core reset while a request crosses to the core
            // The last table access before run was a level-table write, so this reset takes
            // the memories back to the host with the table write direction still set. Keep
            // it so, because the SRAM model flags a write enable without chip select.
            src_gap_pct = 0;
            id = post_read(A_BLOCK_ID, 0, ST_ERROR);
            drive_core_reset(1'b0, 5.0, id, 3);
            model_core_reset();
            #1;
            if (pix_ready !== 1'b0 || pln_valid !== 1'b0)
                fail($sformatf("pix_ready %b, pln_valid %b right after core reset", pix_ready, pln_valid));

            // the ring keeps forwarding, and a packet for this node is refused
            /*verilator unroll_disable*/
            for (int hop = 1; hop < 4; hop++)
                void'(ring_post({4'(hop), 12'h000}, A_STATUS, 16'h0000, 1'b0, ANY, ANY));
            void'(post_read(A_STATUS, 0, ST_ERROR));
            void'(post_write(A_THRESHOLD + 16'd6, 16'h1234, ST_ERROR));
            ring_drain();
            repeat (4) @(posedge ring_clk);

            // release just after a ring edge, with a header on the next edge
            drive_core_reset(1'b1, 1.0);
            id = post_read(A_STATUS, 16'h0000);
            void'(post_read(A_CONTROL, 16'h0000));
            void'(post_read(A_LINES, 16'd1080));
            void'(post_read(A_THRESHOLD + 16'd6, 16'h0000));
            void'(post_read(A_LEVEL + 16'd6, 16'h0000));
            void'(post_read(A_SHADOW + 16'd9, 16'h0000));
            void'(post_read(A_ACTIVE + 16'd9, 16'h0000));
            void'(post_read(A_LOAD1, 16'h0000));
            void'(post_read(A_PERIOD_LO, 16'h0000));
            ring_drain();
            check_registers();

            // no active table, so run is refused
            request_run();
            check_status();

            // SRAM contents survive the core reset
            /*verilator unroll_disable*/
            for (int i = 0; i < LEVELS; i++) begin
                void'(post_read(A_LEVEL_TABLE + 16'(2 * used_levels[i]), m_gain[used_levels[i]]));
                void'(post_read(A_LEVEL_TABLE + 16'(2 * used_levels[i] + 1), m_offset[used_levels[i]]));
                void'(post_read(A_MAP + 16'(2 * used_levels[i]), m_premod[used_levels[i]]));
            end
            /*verilator unroll_disable*/
            for (int code = 0; code < map_codes; code += 7)
                void'(post_read(A_MAP + 16'(2 * code + 1), m_primary[code]));
            ring_drain();

            // a short core reset while a map write crosses: refused, and not done after the reset
            kept = m_primary[5];
            id = post_write(A_MAP + 16'd11, ~kept, ST_ERROR);
            drive_core_reset(1'b0, 5.0, id, 3);
            model_core_reset();
            drive_core_reset(1'b1, 1.0);
            ring_drain();
            repeat (4) @(posedge ring_clk);
            reg_read(A_MAP + 16'd11, kept);
            check_status();

            // header in core reset, pin released 8 ns before the next ring edge
            // The core leaves reset at its second edge after the pin rises, which is after
            // that ring edge, so the node must refuse the request at edge 3 with ERROR.
            drive_core_reset(1'b0, 1.0);
            model_core_reset();
            repeat (2) @(posedge ring_clk);
            id = post_write(A_MAP + 16'd11, ~kept, ST_ERROR);
            drive_core_reset(1'b1, RING_PERIOD_NS - 8.0, id, 0);
            ring_drain();
            repeat (4) @(posedge ring_clk);
            reg_read(A_MAP + 16'd11, kept);
            check_status();

            // a core reset while a write executes: the write is never done after the reset
            id = post_write(A_THRESHOLD + 16'd9, 16'h1234, ANY);
            drive_core_reset(1'b0, 20.0, id, 4);
            model_core_reset();
            drive_core_reset(1'b1, 1.0);
            ring_drain();
            repeat (4) @(posedge ring_clk);
            check_registers();

            // registers again, then frames on the kept maps
            /*verilator unroll_disable*/
            for (int j = 0; j < 32; j++) begin
                void'(reg_set(A_THRESHOLD + 16'(j), saved_threshold[j]));
                void'(reg_set(A_LEVEL + 16'(j), 16'(saved_level[j])));
            end
            plan_slot_table();
            program_slot_table();
            program_schedule();
            void'(reg_set(A_LINES, 16'd2));
            void'(reg_set(A_COMMIT, 16'h0001));
            ring_drain();
            src_gap_pct = 10;
            request_run();
            check_status();
            wait_frames(frames_done + 2);
            wait_frame_position(100, 1500);
            request_hold();
            wait_hold();
            check_registers();
        endtask

        // Ring reset in a packet; the node must drop what follows until a start
        static task ring_reset_cut(int id, int index, int cycles);
            drive_ring_reset(1'b0, 3.0, id, index);
            repeat (cycles) @(posedge ring_clk);
            if (ring_queue.size() != 0)
                fail("bench: ring words left over at the end of a ring reset");
            drive_ring_reset(1'b1, 1.0);
        endtask

        static task test_ring_reset();
            int id;
            logic [15:0] kept;
            logic [15:0] late;
            logic [15:0] cut_address;
            logic [15:0] core_address;
            logic [15:0] tail_address;

            deadline_ns = 3.0e6;
            bench_reset();
            start_streaming(1'b0, 2);

            // planes must not lose a cycle while the ring is in reset
            sink_mode = 0;
            src_gap_pct = 0;
            src_on = 1'b1;
            while (pairs_processed == 0)
                @(negedge core_clk);
            ppc_strict = 1'b1;
            wait_frame_position(200, 1000);

            // fields the block stores at this CANDIDATES, so each write shows
            cut_address = stored_shadow(5, F_ONON);
            core_address = stored_shadow(7, F_LEAKON);
            tail_address = stored_shadow(6, F_ONLEAK);

            // reset after word 1: the request was never registered
            kept = m_shadow[5][cut_address[2:0]];
            /*verilator unroll_disable*/
            for (int i = 0; i < 3; i++)
                void'(ring_post(16'h1000, A_STATUS, 16'h0000, 1'b0, ANY, ANY));
            id = post_write(cut_address, ~kept, ANY);
            /*verilator unroll_disable*/
            for (int i = 0; i < 4; i++) begin
                ring_post_loose(1'b1, 1'b0, HDR_WRITE);
                ring_post_loose(1'b1, 1'b0, cut_address);
                ring_post_loose(1'b1, 1'b0, ~kept);
            end
            ring_reset_cut(id, 1, 40);

            // words that look like a write during the synchronizer's release, then a header
            ring_post_loose(1'b1, 1'b0, HDR_WRITE);
            ring_post_loose(1'b1, 1'b0, cut_address);
            id = post_read(cut_address, kept);
            ring_post_loose(1'b1, 1'b0, HDR_WRITE);
            ring_post_loose(1'b1, 1'b0, cut_address);
            ring_post_loose(1'b1, 1'b0, ~kept);
            void'(post_read(cut_address, kept));
            ring_drain();

            // reset after word 4, with the write in the core: done once, and the reply dropped
            late = m_shadow[7][core_address[2:0]] ^ 16'h0ff0;
            id = ring_post(HDR_WRITE, core_address, late, 1'b1, ANY, 0, 5);
            mirror_write(core_address, late);
            ring_reset_cut(id, 4, 3);
            ring_post_loose(1'b1, 1'b0, HDR_WRITE);
            ring_post_loose(1'b1, 1'b0, core_address);
            void'(post_read(core_address, late));
            void'(post_read(cut_address, kept));
            ring_drain();

            // reset after word 13: the write reached the core and is done once
            late = m_shadow[6][tail_address[2:0]] ^ 16'h5aa5;
            id = post_write(tail_address, late, ANY);
            mirror_write(tail_address, late);
            ring_reset_cut(id, 13, 20);
            ring_post_loose(1'b1, 1'b0, HDR_READ);
            ring_post_loose(1'b0, 1'b0, 16'h0000);
            id = post_read(tail_address, late);
            ring_drain();

            // 2 ns resets at words 4 to 9 of a write, at ten points of the ring cycle: the write
            // is done once, and a header at the second or third edge after release is executed
            /*verilator unroll_disable*/
            for (int word = 4; word < 10; word++) begin
                /*verilator unroll_disable*/
                for (int point = 0; point < 20; point++) begin
                    late = 16'(rnd());
                    id = ring_post(HDR_WRITE, tail_address, late, 1'b1, ANY, 0, word + 4 + point % 2);
                    mirror_write(tail_address, late);
                    void'(post_read(tail_address, late));
                    drive_ring_reset(1'b0, 1.5 + 4.0 * (point / 2), id, word, 2.0);
                    ring_drain();
                end
            end

            // nothing else was written
            /*verilator unroll_disable*/
            for (int s = 0; s < 16; s++)
                for (int f = 0; f < 5; f++)
                    void'(post_read(A_SHADOW + 16'(8 * s + f), m_shadow[s][f]));
            /*verilator unroll_disable*/
            for (int j = 0; j < 32; j += 4)
                void'(post_read(A_THRESHOLD + 16'(j), m_threshold[j]));
            void'(post_read(A_LINES, 16'd2));
            void'(post_read(A_LOAD0, m_load0));
            void'(post_read(A_PERIOD_LO, m_period[15:0]));
            ring_drain();
            check_status();

            wait_frame_position(100, 1500);
            ppc_strict = 1'b0;
            request_hold();
            wait_hold();
            check_registers();
        endtask

    endclass
