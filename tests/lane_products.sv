// Lane products of both releases

module lane_products;

    localparam int CARRIERS = 4096;
    localparam int TAPS = 16384;
    localparam int REPORT_EVERY = 256;
    localparam int SHOWN = 5;

    initial begin
        int                      first;
        int                      count;
        int                      shown;
        longint                  mixer_pairs;
        longint                  mixer_mismatches;
        longint                  filter_pairs;
        longint                  filter_mismatches;
        logic signed [15:0]      sample;
        logic signed [11:0]      carrier;
        logic signed [15:0]      release_value;
        logic signed [15:0]      grade_value;
        logic signed [3:0][15:0] filter_input;
        logic signed [3:0][13:0] filter_tap;
        logic signed [3:0][19:0] release_filtered;
        logic signed [3:0][19:0] grade_filtered;

        if (!$value$plusargs("first_sample=%d", first) || !$value$plusargs("sample_count=%d", count)) begin
            $fatal(1, "lane products: +first_sample and +sample_count are required");
        end
        shown = 0;
        mixer_pairs = 0;
        mixer_mismatches = 0;
        filter_pairs = 0;
        filter_mismatches = 0;

        for (int s = first; s < first + count; s++) begin
            sample = 16'(s);

            // Mixer, in-phase and quadrature
            for (int c = 0; c < CARRIERS; c++) begin
                carrier = 12'(c);
                release_value = release_lane::in_phase_of(sample, carrier);
                grade_value = grade_lane::in_phase_of(sample, carrier);
                if (grade_value !== release_value) begin
                    mixer_mismatches++;
                    if (shown < SHOWN) begin
                        $display("mismatch in_phase sample %0d carrier %0d release %0d grade %0d", sample, carrier,
                                 release_value, grade_value);
                        shown++;
                    end
                end
                release_value = release_lane::quadrature_of(sample, carrier);
                grade_value = grade_lane::quadrature_of(sample, carrier);
                if (grade_value !== release_value) begin
                    mixer_mismatches++;
                    if (shown < SHOWN) begin
                        $display("mismatch quadrature sample %0d carrier %0d release %0d grade %0d", sample, carrier,
                                 release_value, grade_value);
                        shown++;
                    end
                end
                mixer_pairs += 2;
            end

            // Filter, four taps at a time
            // The tap of each slot turns with the sample, so that every slot
            // sees every tap over the run while each pair is taken once.
            for (int t = 0; t < TAPS; t += 4) begin
                for (int k = 0; k < 4; k++) begin
                    filter_input[k] = sample;
                    filter_tap[k] = 14'(t + ((k + s) & 3));
                end
                release_filtered = release_lane::filtered_of(filter_input, filter_tap);
                grade_filtered = grade_lane::filtered_of(filter_input, filter_tap);
                for (int k = 0; k < 4; k++) begin
                    if (grade_filtered[k] !== release_filtered[k]) begin
                        filter_mismatches++;
                        if (shown < SHOWN) begin
                            $display("mismatch filtered slot %0d sample %0d tap %0d release %0d grade %0d", k, sample,
                                     $signed(filter_tap[k]), $signed(release_filtered[k]),
                                     $signed(grade_filtered[k]));
                            shown++;
                        end
                    end
                end
                filter_pairs += 4;
            end

            if ((s - first + 1) % REPORT_EVERY == 0 || s == first + count - 1) begin
                $display("progress samples %0d mixer %0d %0d filter %0d %0d", s - first + 1, mixer_pairs,
                         mixer_mismatches, filter_pairs, filter_mismatches);
                $fflush();
            end
        end

        $display("done samples %0d mixer %0d %0d filter %0d %0d", count, mixer_pairs, mixer_mismatches, filter_pairs,
                 filter_mismatches);
        $finish;
    end

endmodule
