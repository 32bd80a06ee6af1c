// Hand-off timing check top

module handoff_top (
    core_clk,
    core_rst_n,
    fabric_clk,
    fabric_rst_n,
    in_tlast,
    in_tready,
    in_tuser,
    in_tvalid,
    out_tlast,
    out_tready,
    out_tuser,
    out_tvalid,
    raw_in_last,
    raw_in_valid,
    raw_out_last,
    raw_out_valid,
    scan_en,
    test_mode,
    in_tdata,
    out_tdata,
    raw_in_data,
    raw_out_data,
    scan_in,
    scan_out);

  input core_clk;
  input core_rst_n;
  input fabric_clk;
  input fabric_rst_n;
  input in_tlast;
  output in_tready;
  input in_tuser;
  input in_tvalid;
  output out_tlast;
  input out_tready;
  output out_tuser;
  output out_tvalid;
  input raw_in_last;
  input raw_in_valid;
  output raw_out_last;
  output raw_out_valid;
  input scan_en;
  input test_mode;
  input [63:0] in_tdata;
  output [31:0] out_tdata;
  input [127:0] raw_in_data;
  output [127:0] raw_out_data;
  input [7:0] scan_in;
  output [7:0] scan_out;

  wire core_clk_driven;
  wire core_rst_n_driven;
  wire fabric_clk_driven;
  wire fabric_rst_n_driven;
  wire in_tlast_driven;
  wire in_tuser_driven;
  wire in_tvalid_driven;
  wire out_tready_driven;
  wire raw_in_last_driven;
  wire raw_in_valid_driven;
  wire scan_en_driven;
  wire test_mode_driven;
  wire [63:0] in_tdata_driven;
  wire [127:0] raw_in_data_driven;
  wire [7:0] scan_in_driven;

  // Drive every block input from a top port
  sg13g2_buf_4 drive_core_clk (.A(core_clk), .X(core_clk_driven));
  sg13g2_buf_4 drive_core_rst_n (.A(core_rst_n), .X(core_rst_n_driven));
  sg13g2_buf_4 drive_fabric_clk (.A(fabric_clk), .X(fabric_clk_driven));
  sg13g2_buf_4 drive_fabric_rst_n (.A(fabric_rst_n), .X(fabric_rst_n_driven));
  sg13g2_buf_4 drive_in_tlast (.A(in_tlast), .X(in_tlast_driven));
  sg13g2_buf_4 drive_in_tuser (.A(in_tuser), .X(in_tuser_driven));
  sg13g2_buf_4 drive_in_tvalid (.A(in_tvalid), .X(in_tvalid_driven));
  sg13g2_buf_4 drive_out_tready (.A(out_tready), .X(out_tready_driven));
  sg13g2_buf_4 drive_raw_in_last (.A(raw_in_last), .X(raw_in_last_driven));
  sg13g2_buf_4 drive_raw_in_valid (.A(raw_in_valid), .X(raw_in_valid_driven));
  sg13g2_buf_4 drive_scan_en (.A(scan_en), .X(scan_en_driven));
  sg13g2_buf_4 drive_test_mode (.A(test_mode), .X(test_mode_driven));
  sg13g2_buf_4 drive_in_tdata_0 (.A(in_tdata[0]), .X(in_tdata_driven[0]));
  sg13g2_buf_4 drive_in_tdata_1 (.A(in_tdata[1]), .X(in_tdata_driven[1]));
  sg13g2_buf_4 drive_in_tdata_2 (.A(in_tdata[2]), .X(in_tdata_driven[2]));
  sg13g2_buf_4 drive_in_tdata_3 (.A(in_tdata[3]), .X(in_tdata_driven[3]));
  sg13g2_buf_4 drive_in_tdata_4 (.A(in_tdata[4]), .X(in_tdata_driven[4]));
  sg13g2_buf_4 drive_in_tdata_5 (.A(in_tdata[5]), .X(in_tdata_driven[5]));
  sg13g2_buf_4 drive_in_tdata_6 (.A(in_tdata[6]), .X(in_tdata_driven[6]));
  sg13g2_buf_4 drive_in_tdata_7 (.A(in_tdata[7]), .X(in_tdata_driven[7]));
  sg13g2_buf_4 drive_in_tdata_8 (.A(in_tdata[8]), .X(in_tdata_driven[8]));
  sg13g2_buf_4 drive_in_tdata_9 (.A(in_tdata[9]), .X(in_tdata_driven[9]));
  sg13g2_buf_4 drive_in_tdata_10 (.A(in_tdata[10]), .X(in_tdata_driven[10]));
  sg13g2_buf_4 drive_in_tdata_11 (.A(in_tdata[11]), .X(in_tdata_driven[11]));
  sg13g2_buf_4 drive_in_tdata_12 (.A(in_tdata[12]), .X(in_tdata_driven[12]));
  sg13g2_buf_4 drive_in_tdata_13 (.A(in_tdata[13]), .X(in_tdata_driven[13]));
  sg13g2_buf_4 drive_in_tdata_14 (.A(in_tdata[14]), .X(in_tdata_driven[14]));
  sg13g2_buf_4 drive_in_tdata_15 (.A(in_tdata[15]), .X(in_tdata_driven[15]));
  sg13g2_buf_4 drive_in_tdata_16 (.A(in_tdata[16]), .X(in_tdata_driven[16]));
  sg13g2_buf_4 drive_in_tdata_17 (.A(in_tdata[17]), .X(in_tdata_driven[17]));
  sg13g2_buf_4 drive_in_tdata_18 (.A(in_tdata[18]), .X(in_tdata_driven[18]));
  sg13g2_buf_4 drive_in_tdata_19 (.A(in_tdata[19]), .X(in_tdata_driven[19]));
  sg13g2_buf_4 drive_in_tdata_20 (.A(in_tdata[20]), .X(in_tdata_driven[20]));
  sg13g2_buf_4 drive_in_tdata_21 (.A(in_tdata[21]), .X(in_tdata_driven[21]));
  sg13g2_buf_4 drive_in_tdata_22 (.A(in_tdata[22]), .X(in_tdata_driven[22]));
  sg13g2_buf_4 drive_in_tdata_23 (.A(in_tdata[23]), .X(in_tdata_driven[23]));
  sg13g2_buf_4 drive_in_tdata_24 (.A(in_tdata[24]), .X(in_tdata_driven[24]));
  sg13g2_buf_4 drive_in_tdata_25 (.A(in_tdata[25]), .X(in_tdata_driven[25]));
  sg13g2_buf_4 drive_in_tdata_26 (.A(in_tdata[26]), .X(in_tdata_driven[26]));
  sg13g2_buf_4 drive_in_tdata_27 (.A(in_tdata[27]), .X(in_tdata_driven[27]));
  sg13g2_buf_4 drive_in_tdata_28 (.A(in_tdata[28]), .X(in_tdata_driven[28]));
  sg13g2_buf_4 drive_in_tdata_29 (.A(in_tdata[29]), .X(in_tdata_driven[29]));
  sg13g2_buf_4 drive_in_tdata_30 (.A(in_tdata[30]), .X(in_tdata_driven[30]));
  sg13g2_buf_4 drive_in_tdata_31 (.A(in_tdata[31]), .X(in_tdata_driven[31]));
  sg13g2_buf_4 drive_in_tdata_32 (.A(in_tdata[32]), .X(in_tdata_driven[32]));
  sg13g2_buf_4 drive_in_tdata_33 (.A(in_tdata[33]), .X(in_tdata_driven[33]));
  sg13g2_buf_4 drive_in_tdata_34 (.A(in_tdata[34]), .X(in_tdata_driven[34]));
  sg13g2_buf_4 drive_in_tdata_35 (.A(in_tdata[35]), .X(in_tdata_driven[35]));
  sg13g2_buf_4 drive_in_tdata_36 (.A(in_tdata[36]), .X(in_tdata_driven[36]));
  sg13g2_buf_4 drive_in_tdata_37 (.A(in_tdata[37]), .X(in_tdata_driven[37]));
  sg13g2_buf_4 drive_in_tdata_38 (.A(in_tdata[38]), .X(in_tdata_driven[38]));
  sg13g2_buf_4 drive_in_tdata_39 (.A(in_tdata[39]), .X(in_tdata_driven[39]));
  sg13g2_buf_4 drive_in_tdata_40 (.A(in_tdata[40]), .X(in_tdata_driven[40]));
  sg13g2_buf_4 drive_in_tdata_41 (.A(in_tdata[41]), .X(in_tdata_driven[41]));
  sg13g2_buf_4 drive_in_tdata_42 (.A(in_tdata[42]), .X(in_tdata_driven[42]));
  sg13g2_buf_4 drive_in_tdata_43 (.A(in_tdata[43]), .X(in_tdata_driven[43]));
  sg13g2_buf_4 drive_in_tdata_44 (.A(in_tdata[44]), .X(in_tdata_driven[44]));
  sg13g2_buf_4 drive_in_tdata_45 (.A(in_tdata[45]), .X(in_tdata_driven[45]));
  sg13g2_buf_4 drive_in_tdata_46 (.A(in_tdata[46]), .X(in_tdata_driven[46]));
  sg13g2_buf_4 drive_in_tdata_47 (.A(in_tdata[47]), .X(in_tdata_driven[47]));
  sg13g2_buf_4 drive_in_tdata_48 (.A(in_tdata[48]), .X(in_tdata_driven[48]));
  sg13g2_buf_4 drive_in_tdata_49 (.A(in_tdata[49]), .X(in_tdata_driven[49]));
  sg13g2_buf_4 drive_in_tdata_50 (.A(in_tdata[50]), .X(in_tdata_driven[50]));
  sg13g2_buf_4 drive_in_tdata_51 (.A(in_tdata[51]), .X(in_tdata_driven[51]));
  sg13g2_buf_4 drive_in_tdata_52 (.A(in_tdata[52]), .X(in_tdata_driven[52]));
  sg13g2_buf_4 drive_in_tdata_53 (.A(in_tdata[53]), .X(in_tdata_driven[53]));
  sg13g2_buf_4 drive_in_tdata_54 (.A(in_tdata[54]), .X(in_tdata_driven[54]));
  sg13g2_buf_4 drive_in_tdata_55 (.A(in_tdata[55]), .X(in_tdata_driven[55]));
  sg13g2_buf_4 drive_in_tdata_56 (.A(in_tdata[56]), .X(in_tdata_driven[56]));
  sg13g2_buf_4 drive_in_tdata_57 (.A(in_tdata[57]), .X(in_tdata_driven[57]));
  sg13g2_buf_4 drive_in_tdata_58 (.A(in_tdata[58]), .X(in_tdata_driven[58]));
  sg13g2_buf_4 drive_in_tdata_59 (.A(in_tdata[59]), .X(in_tdata_driven[59]));
  sg13g2_buf_4 drive_in_tdata_60 (.A(in_tdata[60]), .X(in_tdata_driven[60]));
  sg13g2_buf_4 drive_in_tdata_61 (.A(in_tdata[61]), .X(in_tdata_driven[61]));
  sg13g2_buf_4 drive_in_tdata_62 (.A(in_tdata[62]), .X(in_tdata_driven[62]));
  sg13g2_buf_4 drive_in_tdata_63 (.A(in_tdata[63]), .X(in_tdata_driven[63]));
  sg13g2_buf_4 drive_raw_in_data_0 (.A(raw_in_data[0]), .X(raw_in_data_driven[0]));
  sg13g2_buf_4 drive_raw_in_data_1 (.A(raw_in_data[1]), .X(raw_in_data_driven[1]));
  sg13g2_buf_4 drive_raw_in_data_2 (.A(raw_in_data[2]), .X(raw_in_data_driven[2]));
  sg13g2_buf_4 drive_raw_in_data_3 (.A(raw_in_data[3]), .X(raw_in_data_driven[3]));
  sg13g2_buf_4 drive_raw_in_data_4 (.A(raw_in_data[4]), .X(raw_in_data_driven[4]));
  sg13g2_buf_4 drive_raw_in_data_5 (.A(raw_in_data[5]), .X(raw_in_data_driven[5]));
  sg13g2_buf_4 drive_raw_in_data_6 (.A(raw_in_data[6]), .X(raw_in_data_driven[6]));
  sg13g2_buf_4 drive_raw_in_data_7 (.A(raw_in_data[7]), .X(raw_in_data_driven[7]));
  sg13g2_buf_4 drive_raw_in_data_8 (.A(raw_in_data[8]), .X(raw_in_data_driven[8]));
  sg13g2_buf_4 drive_raw_in_data_9 (.A(raw_in_data[9]), .X(raw_in_data_driven[9]));
  sg13g2_buf_4 drive_raw_in_data_10 (.A(raw_in_data[10]), .X(raw_in_data_driven[10]));
  sg13g2_buf_4 drive_raw_in_data_11 (.A(raw_in_data[11]), .X(raw_in_data_driven[11]));
  sg13g2_buf_4 drive_raw_in_data_12 (.A(raw_in_data[12]), .X(raw_in_data_driven[12]));
  sg13g2_buf_4 drive_raw_in_data_13 (.A(raw_in_data[13]), .X(raw_in_data_driven[13]));
  sg13g2_buf_4 drive_raw_in_data_14 (.A(raw_in_data[14]), .X(raw_in_data_driven[14]));
  sg13g2_buf_4 drive_raw_in_data_15 (.A(raw_in_data[15]), .X(raw_in_data_driven[15]));
  sg13g2_buf_4 drive_raw_in_data_16 (.A(raw_in_data[16]), .X(raw_in_data_driven[16]));
  sg13g2_buf_4 drive_raw_in_data_17 (.A(raw_in_data[17]), .X(raw_in_data_driven[17]));
  sg13g2_buf_4 drive_raw_in_data_18 (.A(raw_in_data[18]), .X(raw_in_data_driven[18]));
  sg13g2_buf_4 drive_raw_in_data_19 (.A(raw_in_data[19]), .X(raw_in_data_driven[19]));
  sg13g2_buf_4 drive_raw_in_data_20 (.A(raw_in_data[20]), .X(raw_in_data_driven[20]));
  sg13g2_buf_4 drive_raw_in_data_21 (.A(raw_in_data[21]), .X(raw_in_data_driven[21]));
  sg13g2_buf_4 drive_raw_in_data_22 (.A(raw_in_data[22]), .X(raw_in_data_driven[22]));
  sg13g2_buf_4 drive_raw_in_data_23 (.A(raw_in_data[23]), .X(raw_in_data_driven[23]));
  sg13g2_buf_4 drive_raw_in_data_24 (.A(raw_in_data[24]), .X(raw_in_data_driven[24]));
  sg13g2_buf_4 drive_raw_in_data_25 (.A(raw_in_data[25]), .X(raw_in_data_driven[25]));
  sg13g2_buf_4 drive_raw_in_data_26 (.A(raw_in_data[26]), .X(raw_in_data_driven[26]));
  sg13g2_buf_4 drive_raw_in_data_27 (.A(raw_in_data[27]), .X(raw_in_data_driven[27]));
  sg13g2_buf_4 drive_raw_in_data_28 (.A(raw_in_data[28]), .X(raw_in_data_driven[28]));
  sg13g2_buf_4 drive_raw_in_data_29 (.A(raw_in_data[29]), .X(raw_in_data_driven[29]));
  sg13g2_buf_4 drive_raw_in_data_30 (.A(raw_in_data[30]), .X(raw_in_data_driven[30]));
  sg13g2_buf_4 drive_raw_in_data_31 (.A(raw_in_data[31]), .X(raw_in_data_driven[31]));
  sg13g2_buf_4 drive_raw_in_data_32 (.A(raw_in_data[32]), .X(raw_in_data_driven[32]));
  sg13g2_buf_4 drive_raw_in_data_33 (.A(raw_in_data[33]), .X(raw_in_data_driven[33]));
  sg13g2_buf_4 drive_raw_in_data_34 (.A(raw_in_data[34]), .X(raw_in_data_driven[34]));
  sg13g2_buf_4 drive_raw_in_data_35 (.A(raw_in_data[35]), .X(raw_in_data_driven[35]));
  sg13g2_buf_4 drive_raw_in_data_36 (.A(raw_in_data[36]), .X(raw_in_data_driven[36]));
  sg13g2_buf_4 drive_raw_in_data_37 (.A(raw_in_data[37]), .X(raw_in_data_driven[37]));
  sg13g2_buf_4 drive_raw_in_data_38 (.A(raw_in_data[38]), .X(raw_in_data_driven[38]));
  sg13g2_buf_4 drive_raw_in_data_39 (.A(raw_in_data[39]), .X(raw_in_data_driven[39]));
  sg13g2_buf_4 drive_raw_in_data_40 (.A(raw_in_data[40]), .X(raw_in_data_driven[40]));
  sg13g2_buf_4 drive_raw_in_data_41 (.A(raw_in_data[41]), .X(raw_in_data_driven[41]));
  sg13g2_buf_4 drive_raw_in_data_42 (.A(raw_in_data[42]), .X(raw_in_data_driven[42]));
  sg13g2_buf_4 drive_raw_in_data_43 (.A(raw_in_data[43]), .X(raw_in_data_driven[43]));
  sg13g2_buf_4 drive_raw_in_data_44 (.A(raw_in_data[44]), .X(raw_in_data_driven[44]));
  sg13g2_buf_4 drive_raw_in_data_45 (.A(raw_in_data[45]), .X(raw_in_data_driven[45]));
  sg13g2_buf_4 drive_raw_in_data_46 (.A(raw_in_data[46]), .X(raw_in_data_driven[46]));
  sg13g2_buf_4 drive_raw_in_data_47 (.A(raw_in_data[47]), .X(raw_in_data_driven[47]));
  sg13g2_buf_4 drive_raw_in_data_48 (.A(raw_in_data[48]), .X(raw_in_data_driven[48]));
  sg13g2_buf_4 drive_raw_in_data_49 (.A(raw_in_data[49]), .X(raw_in_data_driven[49]));
  sg13g2_buf_4 drive_raw_in_data_50 (.A(raw_in_data[50]), .X(raw_in_data_driven[50]));
  sg13g2_buf_4 drive_raw_in_data_51 (.A(raw_in_data[51]), .X(raw_in_data_driven[51]));
  sg13g2_buf_4 drive_raw_in_data_52 (.A(raw_in_data[52]), .X(raw_in_data_driven[52]));
  sg13g2_buf_4 drive_raw_in_data_53 (.A(raw_in_data[53]), .X(raw_in_data_driven[53]));
  sg13g2_buf_4 drive_raw_in_data_54 (.A(raw_in_data[54]), .X(raw_in_data_driven[54]));
  sg13g2_buf_4 drive_raw_in_data_55 (.A(raw_in_data[55]), .X(raw_in_data_driven[55]));
  sg13g2_buf_4 drive_raw_in_data_56 (.A(raw_in_data[56]), .X(raw_in_data_driven[56]));
  sg13g2_buf_4 drive_raw_in_data_57 (.A(raw_in_data[57]), .X(raw_in_data_driven[57]));
  sg13g2_buf_4 drive_raw_in_data_58 (.A(raw_in_data[58]), .X(raw_in_data_driven[58]));
  sg13g2_buf_4 drive_raw_in_data_59 (.A(raw_in_data[59]), .X(raw_in_data_driven[59]));
  sg13g2_buf_4 drive_raw_in_data_60 (.A(raw_in_data[60]), .X(raw_in_data_driven[60]));
  sg13g2_buf_4 drive_raw_in_data_61 (.A(raw_in_data[61]), .X(raw_in_data_driven[61]));
  sg13g2_buf_4 drive_raw_in_data_62 (.A(raw_in_data[62]), .X(raw_in_data_driven[62]));
  sg13g2_buf_4 drive_raw_in_data_63 (.A(raw_in_data[63]), .X(raw_in_data_driven[63]));
  sg13g2_buf_4 drive_raw_in_data_64 (.A(raw_in_data[64]), .X(raw_in_data_driven[64]));
  sg13g2_buf_4 drive_raw_in_data_65 (.A(raw_in_data[65]), .X(raw_in_data_driven[65]));
  sg13g2_buf_4 drive_raw_in_data_66 (.A(raw_in_data[66]), .X(raw_in_data_driven[66]));
  sg13g2_buf_4 drive_raw_in_data_67 (.A(raw_in_data[67]), .X(raw_in_data_driven[67]));
  sg13g2_buf_4 drive_raw_in_data_68 (.A(raw_in_data[68]), .X(raw_in_data_driven[68]));
  sg13g2_buf_4 drive_raw_in_data_69 (.A(raw_in_data[69]), .X(raw_in_data_driven[69]));
  sg13g2_buf_4 drive_raw_in_data_70 (.A(raw_in_data[70]), .X(raw_in_data_driven[70]));
  sg13g2_buf_4 drive_raw_in_data_71 (.A(raw_in_data[71]), .X(raw_in_data_driven[71]));
  sg13g2_buf_4 drive_raw_in_data_72 (.A(raw_in_data[72]), .X(raw_in_data_driven[72]));
  sg13g2_buf_4 drive_raw_in_data_73 (.A(raw_in_data[73]), .X(raw_in_data_driven[73]));
  sg13g2_buf_4 drive_raw_in_data_74 (.A(raw_in_data[74]), .X(raw_in_data_driven[74]));
  sg13g2_buf_4 drive_raw_in_data_75 (.A(raw_in_data[75]), .X(raw_in_data_driven[75]));
  sg13g2_buf_4 drive_raw_in_data_76 (.A(raw_in_data[76]), .X(raw_in_data_driven[76]));
  sg13g2_buf_4 drive_raw_in_data_77 (.A(raw_in_data[77]), .X(raw_in_data_driven[77]));
  sg13g2_buf_4 drive_raw_in_data_78 (.A(raw_in_data[78]), .X(raw_in_data_driven[78]));
  sg13g2_buf_4 drive_raw_in_data_79 (.A(raw_in_data[79]), .X(raw_in_data_driven[79]));
  sg13g2_buf_4 drive_raw_in_data_80 (.A(raw_in_data[80]), .X(raw_in_data_driven[80]));
  sg13g2_buf_4 drive_raw_in_data_81 (.A(raw_in_data[81]), .X(raw_in_data_driven[81]));
  sg13g2_buf_4 drive_raw_in_data_82 (.A(raw_in_data[82]), .X(raw_in_data_driven[82]));
  sg13g2_buf_4 drive_raw_in_data_83 (.A(raw_in_data[83]), .X(raw_in_data_driven[83]));
  sg13g2_buf_4 drive_raw_in_data_84 (.A(raw_in_data[84]), .X(raw_in_data_driven[84]));
  sg13g2_buf_4 drive_raw_in_data_85 (.A(raw_in_data[85]), .X(raw_in_data_driven[85]));
  sg13g2_buf_4 drive_raw_in_data_86 (.A(raw_in_data[86]), .X(raw_in_data_driven[86]));
  sg13g2_buf_4 drive_raw_in_data_87 (.A(raw_in_data[87]), .X(raw_in_data_driven[87]));
  sg13g2_buf_4 drive_raw_in_data_88 (.A(raw_in_data[88]), .X(raw_in_data_driven[88]));
  sg13g2_buf_4 drive_raw_in_data_89 (.A(raw_in_data[89]), .X(raw_in_data_driven[89]));
  sg13g2_buf_4 drive_raw_in_data_90 (.A(raw_in_data[90]), .X(raw_in_data_driven[90]));
  sg13g2_buf_4 drive_raw_in_data_91 (.A(raw_in_data[91]), .X(raw_in_data_driven[91]));
  sg13g2_buf_4 drive_raw_in_data_92 (.A(raw_in_data[92]), .X(raw_in_data_driven[92]));
  sg13g2_buf_4 drive_raw_in_data_93 (.A(raw_in_data[93]), .X(raw_in_data_driven[93]));
  sg13g2_buf_4 drive_raw_in_data_94 (.A(raw_in_data[94]), .X(raw_in_data_driven[94]));
  sg13g2_buf_4 drive_raw_in_data_95 (.A(raw_in_data[95]), .X(raw_in_data_driven[95]));
  sg13g2_buf_4 drive_raw_in_data_96 (.A(raw_in_data[96]), .X(raw_in_data_driven[96]));
  sg13g2_buf_4 drive_raw_in_data_97 (.A(raw_in_data[97]), .X(raw_in_data_driven[97]));
  sg13g2_buf_4 drive_raw_in_data_98 (.A(raw_in_data[98]), .X(raw_in_data_driven[98]));
  sg13g2_buf_4 drive_raw_in_data_99 (.A(raw_in_data[99]), .X(raw_in_data_driven[99]));
  sg13g2_buf_4 drive_raw_in_data_100 (.A(raw_in_data[100]), .X(raw_in_data_driven[100]));
  sg13g2_buf_4 drive_raw_in_data_101 (.A(raw_in_data[101]), .X(raw_in_data_driven[101]));
  sg13g2_buf_4 drive_raw_in_data_102 (.A(raw_in_data[102]), .X(raw_in_data_driven[102]));
  sg13g2_buf_4 drive_raw_in_data_103 (.A(raw_in_data[103]), .X(raw_in_data_driven[103]));
  sg13g2_buf_4 drive_raw_in_data_104 (.A(raw_in_data[104]), .X(raw_in_data_driven[104]));
  sg13g2_buf_4 drive_raw_in_data_105 (.A(raw_in_data[105]), .X(raw_in_data_driven[105]));
  sg13g2_buf_4 drive_raw_in_data_106 (.A(raw_in_data[106]), .X(raw_in_data_driven[106]));
  sg13g2_buf_4 drive_raw_in_data_107 (.A(raw_in_data[107]), .X(raw_in_data_driven[107]));
  sg13g2_buf_4 drive_raw_in_data_108 (.A(raw_in_data[108]), .X(raw_in_data_driven[108]));
  sg13g2_buf_4 drive_raw_in_data_109 (.A(raw_in_data[109]), .X(raw_in_data_driven[109]));
  sg13g2_buf_4 drive_raw_in_data_110 (.A(raw_in_data[110]), .X(raw_in_data_driven[110]));
  sg13g2_buf_4 drive_raw_in_data_111 (.A(raw_in_data[111]), .X(raw_in_data_driven[111]));
  sg13g2_buf_4 drive_raw_in_data_112 (.A(raw_in_data[112]), .X(raw_in_data_driven[112]));
  sg13g2_buf_4 drive_raw_in_data_113 (.A(raw_in_data[113]), .X(raw_in_data_driven[113]));
  sg13g2_buf_4 drive_raw_in_data_114 (.A(raw_in_data[114]), .X(raw_in_data_driven[114]));
  sg13g2_buf_4 drive_raw_in_data_115 (.A(raw_in_data[115]), .X(raw_in_data_driven[115]));
  sg13g2_buf_4 drive_raw_in_data_116 (.A(raw_in_data[116]), .X(raw_in_data_driven[116]));
  sg13g2_buf_4 drive_raw_in_data_117 (.A(raw_in_data[117]), .X(raw_in_data_driven[117]));
  sg13g2_buf_4 drive_raw_in_data_118 (.A(raw_in_data[118]), .X(raw_in_data_driven[118]));
  sg13g2_buf_4 drive_raw_in_data_119 (.A(raw_in_data[119]), .X(raw_in_data_driven[119]));
  sg13g2_buf_4 drive_raw_in_data_120 (.A(raw_in_data[120]), .X(raw_in_data_driven[120]));
  sg13g2_buf_4 drive_raw_in_data_121 (.A(raw_in_data[121]), .X(raw_in_data_driven[121]));
  sg13g2_buf_4 drive_raw_in_data_122 (.A(raw_in_data[122]), .X(raw_in_data_driven[122]));
  sg13g2_buf_4 drive_raw_in_data_123 (.A(raw_in_data[123]), .X(raw_in_data_driven[123]));
  sg13g2_buf_4 drive_raw_in_data_124 (.A(raw_in_data[124]), .X(raw_in_data_driven[124]));
  sg13g2_buf_4 drive_raw_in_data_125 (.A(raw_in_data[125]), .X(raw_in_data_driven[125]));
  sg13g2_buf_4 drive_raw_in_data_126 (.A(raw_in_data[126]), .X(raw_in_data_driven[126]));
  sg13g2_buf_4 drive_raw_in_data_127 (.A(raw_in_data[127]), .X(raw_in_data_driven[127]));
  sg13g2_buf_4 drive_scan_in_0 (.A(scan_in[0]), .X(scan_in_driven[0]));
  sg13g2_buf_4 drive_scan_in_1 (.A(scan_in[1]), .X(scan_in_driven[1]));
  sg13g2_buf_4 drive_scan_in_2 (.A(scan_in[2]), .X(scan_in_driven[2]));
  sg13g2_buf_4 drive_scan_in_3 (.A(scan_in[3]), .X(scan_in_driven[3]));
  sg13g2_buf_4 drive_scan_in_4 (.A(scan_in[4]), .X(scan_in_driven[4]));
  sg13g2_buf_4 drive_scan_in_5 (.A(scan_in[5]), .X(scan_in_driven[5]));
  sg13g2_buf_4 drive_scan_in_6 (.A(scan_in[6]), .X(scan_in_driven[6]));
  sg13g2_buf_4 drive_scan_in_7 (.A(scan_in[7]), .X(scan_in_driven[7]));

  hdm block (
    .core_clk(core_clk_driven),
    .core_rst_n(core_rst_n_driven),
    .fabric_clk(fabric_clk_driven),
    .fabric_rst_n(fabric_rst_n_driven),
    .in_tlast(in_tlast_driven),
    .in_tready(in_tready),
    .in_tuser(in_tuser_driven),
    .in_tvalid(in_tvalid_driven),
    .out_tlast(out_tlast),
    .out_tready(out_tready_driven),
    .out_tuser(out_tuser),
    .out_tvalid(out_tvalid),
    .raw_in_last(raw_in_last_driven),
    .raw_in_valid(raw_in_valid_driven),
    .raw_out_last(raw_out_last),
    .raw_out_valid(raw_out_valid),
    .scan_en(scan_en_driven),
    .test_mode(test_mode_driven),
    .in_tdata(in_tdata_driven),
    .out_tdata(out_tdata),
    .raw_in_data(raw_in_data_driven),
    .raw_out_data(raw_out_data),
    .scan_in(scan_in_driven),
    .scan_out(scan_out));

endmodule
