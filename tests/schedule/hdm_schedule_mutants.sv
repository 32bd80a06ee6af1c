// Survivor mutants by force

module hdm_schedule_mutants;

    timeunit 1ns;
    timeprecision 1ps;

    // The simulator merges a port with the net that drives it, so a force on
    // a pin would reach every load of that net. Each mutant therefore forces
    // the net or latch behind the pin and holds the other loads at their own
    // value.
    string mutant;

    initial begin
        if ($value$plusargs("mutant=%s", mutant)) begin
            case (mutant)
                // Sign-off's mutant 9
                // A_MEN of T[1][0] is stuck at 1, while A_REN keeps its own value.
                "9": begin
                    force trace_store.lane_column[1].bank_row[0].sram.enable = 1'b1;
                    force trace_store.lane_column[1].bank_row[0].sram.read =
                        trace_store.lane_column[1].bank_row[0].read_enable
                        & ~trace_store.lane_column[1].bank_row[0].stall
                        & ~trace_store.lane_column[1].bank_row[0].sram.write;
                end

                // Sign-off's mutant 106
                "106": begin
                    force lanes[1].lane_unit.buffer_group[0].buffer_word[0].word_load =
                        lanes[1].lane_unit.load_valid & (lanes[1].lane_unit.load_shot == 2'd0);
                end

                // Sign-off's mutant 10
                // A gate whose SCE is stuck at 1 keeps its latch open, so the
                // force holds the latch of lane 1's previous-phase gate.
                "10": begin
                    force lanes[1].lane_unit.phase_gate.gate.enable = 1'b1;
                end

                // Controls on other instances
                "state_enable": begin
                    force state_store.lane_column[0].field_row[1].sram.enable = 1'b1;
                    force state_store.lane_column[0].field_row[1].sram.read =
                        state_store.lane_column[0].field_row[1].enable
                        & ~state_store.lane_column[0].field_row[1].stall
                        & ~state_store.lane_column[0].field_row[1].sram.write;
                end

                "buffer_select": begin
                    force lanes[0].lane_unit.buffer_group[1].buffer_word[3].word_load =
                        lanes[0].lane_unit.load_valid & (lanes[0].lane_unit.load_shot == 2'd3);
                end

                "sums_gate": begin
                    force lanes[0].lane_unit.sums_gate.gate.enable = 1'b1;
                end

                default: begin
                    $fatal(1, "schedule mutants: unknown mutant %s", mutant);
                end
            endcase
            $display("SCHEDULE MUTANT %s applied", mutant);
        end
    end

endmodule
