// Runs: workload, backpressure, clamps

    logic [71:0] case_planes [CASE_PAIRS];

    class bench_runs_a extends bench_setup;

        static task test_workload();
            real pixels_per_cycle;

            deadline_ns = 3.0e6;
            bench_reset();
            start_streaming(1'b1, 3);

            ppc_arm = 1'b1;
            src_frames_max = 3;
            src_gap_pct = 0;
            sink_mode = 0;
            src_on = 1'b1;
            while (pairs_processed == 0)
                @(negedge core_clk);
            ppc_strict = 1'b1;
            wait_frames(3);
            ppc_strict = 1'b0;

            pixels_per_cycle = 2.0 * ppc_pairs / real'(ppc_last_cycle - ppc_first_cycle + 1);
            $display("FIGURE pixels_per_cycle %0.3f", pixels_per_cycle);
            if (pixels_per_cycle < 1.98)
                fail($sformatf("pixels per cycle %0.3f below 1.98", pixels_per_cycle));

            wait_planes_out();
            if (words_checked != 9 * 1024)
                fail($sformatf("%0d plane words, expected %0d", words_checked, 9 * 1024));
            check_status();
            request_hold();
            wait_hold();
        endtask

        static task test_backpressure();
            int taken_before;

            deadline_ns = 3.0e6;
            bench_reset();
            start_streaming(1'b0, 2);

            src_gap_pct = 20;
            sink_mode = 1;
            sink_pct = 60;
            src_on = 1'b1;
            wait_frames(1);

            // long stall: the buffers fill and pix_ready must fall
            sink_mode = 2;
            src_gap_pct = 0;
            repeat (2500) @(negedge core_clk);
            taken_before = pairs_taken;
            repeat (500) @(negedge core_clk);
            if (pairs_taken != taken_before || pix_ready !== 1'b0)
                fail($sformatf("pairs still taken after 2500 cycles of pln_ready low (%0d more, pix_ready %b)",
                               pairs_taken - taken_before, pix_ready));

            sink_mode = 3;
            src_gap_pct = 40;
            wait_frames(3);
            sink_mode = 1;
            sink_pct = 95;
            src_gap_pct = 5;
            wait_frames(4);

            wait_frame_position(100, 1500);
            request_hold();
            wait_hold();
            if (words_checked != pairs_processed || plane_mismatches != 0)
                fail($sformatf("%0d plane words for %0d pairs", words_checked, pairs_processed));
        endtask

        // Mirrored register writes of a case file, up to the first unread entry
        static task apply_case_writes(string file, output int count);
            logic [31:0] writes [1024];
            /*verilator unroll_disable*/
            for (int i = 0; i < 1024; i++)
                writes[i] = 32'hffff_ffff;
            $readmemh(file, writes);
            count = 0;
            while (count < 1024 && writes[count] !== 32'hffff_ffff) begin
                void'(reg_set(writes[count][31:16], writes[count][15:0]));
                count++;
            end
            ring_drain();
        endtask

        // The bench's own solver must agree with the model's planes for the case targets
        static task check_case_planes(int pairs, bit use_shadow);
            /*verilator unroll_disable*/
            for (int pair = 0; pair < pairs; pair++) begin
                logic [31:0] vectors;
                int pixel;
                pixel = 2 * (pair % LINE_PAIRS);
                vectors = ref_solve(src_file_pairs[pair][15:0], use_shadow);
                line_premod[pixel] = vectors[15:0];
                line_primary[pixel] = vectors[31:16];
                vectors = ref_solve(src_file_pairs[pair][31:16], use_shadow);
                line_premod[pixel + 1] = vectors[15:0];
                line_primary[pixel + 1] = vectors[31:16];
                if (pair % LINE_PAIRS == LINE_PAIRS - 1) begin
                    /*verilator unroll_disable*/
                    for (int segment = 0; segment < 4; segment++)
                        push_segment(segment, pair < LINE_PAIRS);
                end
            end
            /*verilator unroll_disable*/
            for (int word = 0; word < pairs; word++)
                if (exp_planes[word] !== {case_planes[word][71:70], case_planes[word][68:0]})
                    fail($sformatf("bench: word %0d of the case planes is %h, the bench gives %h",
                                   word, case_planes[word], exp_planes[word]));
            exp_planes.delete();
        endtask

        // Directed solver cases written by tests/cases/gen_cases.py
        static task test_clamps();
            int count;
            int pairs;
            int words_before;

            deadline_ns = 3.0e6;
            $readmemh("tests/cases/clamps_targets.hex", src_file_pairs);
            $readmemh($sformatf("tests/cases/clamps_planes_c%0d.hex", CANDIDATES), case_planes);

            bench_reset();
            apply_case_writes("tests/cases/clamps_writes.hex", count);
            pairs = int'(m_lines) * LINE_PAIRS;
            if (count < 400 || pairs > CASE_PAIRS)
                fail($sformatf("case file gives %0d table writes and %0d pairs", count, pairs));
            check_case_planes(pairs, 1'b1);

            src_lines = int'(m_lines);
            request_run();
            check_status();
            src_from_file = 1'b1;
            src_frames_max = 2;
            sink_mode = 1;
            sink_pct = 90;
            src_on = 1'b1;
            wait_frames(2);
            wait_planes_out();
            if (words_checked != 2 * pairs)
                fail($sformatf("%0d plane words, expected %0d", words_checked, 2 * pairs));
            request_hold();
            wait_hold();

            // breakpoint 28 moved below 0x4000 and 29 above 0x8000 in hold, then one-line frames
            $readmemh("tests/cases/straddle_targets.hex", src_file_pairs);
            $readmemh($sformatf("tests/cases/straddle_planes_c%0d.hex", CANDIDATES), case_planes);
            apply_case_writes("tests/cases/straddle_writes.hex", count);
            pairs = int'(m_lines) * LINE_PAIRS;
            if (count != 3 || pairs != LINE_PAIRS || m_threshold[28] >= 16'h4000 || m_threshold[29] < 16'h8000)
                fail($sformatf("straddle file gives %0d writes, %0d pairs, breakpoints 0x%04h and 0x%04h",
                               count, pairs, m_threshold[28], m_threshold[29]));
            check_case_planes(pairs, 1'b0);

            words_before = words_checked;
            src_lines = int'(m_lines);
            source_start_at(0, 0, 0);
            src_frames_max = 2;
            request_run();
            check_status();
            wait_frames(frames_done + 2);
            wait_planes_out();
            if (words_checked - words_before != 2 * pairs)
                fail($sformatf("%0d plane words after the breakpoint change, expected %0d",
                               words_checked - words_before, 2 * pairs));
            request_hold();
            wait_hold();
        endtask

    endclass
