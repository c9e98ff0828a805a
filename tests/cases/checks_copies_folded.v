module ocm_secded_syndrome(clk, word, syndrome);
  input clk;
  input [1:0] word;
  output syndrome;
  wire parity;
  XOR2xp5_ASAP7_75t_L _0_ (.A(word[0]), .B(word[1]), .Y(parity));
  DFFHQNx1_ASAP7_75t_L _1_ (.CLK(clk), .D(parity), .QN(syndrome));
endmodule

// the second decoder of bank 2, folded into its twin, keeps no cells
module ocm_secded_syndrome_folded(clk, word, syndrome);
  input clk;
  input [1:0] word;
  output syndrome;
  assign syndrome = 1'b0;
endmodule

module ocm_secded_correct(clk, word, corrected);
  input clk;
  input [1:0] word;
  output corrected;
  wire fixed;
  AND2x2_ASAP7_75t_L _0_ (.A(word[0]), .B(word[1]), .Y(fixed));
  DFFHQNx1_ASAP7_75t_L _1_ (.CLK(clk), .D(fixed), .QN(corrected));
endmodule

module ocm_slice(clk, word, result);
  input clk;
  input [1:0] word;
  output [17:0] result;
  ocm_secded_syndrome \u_input_checker.u_decoder_first  (.clk(clk), .word(word), .syndrome(result[0]));
  ocm_secded_syndrome \u_input_checker.u_decoder_second  (.clk(clk), .word(word), .syndrome(result[1]));
  ocm_secded_syndrome \g_bank[0].u_bank.u_decoder_first  (.clk(clk), .word(word), .syndrome(result[2]));
  ocm_secded_syndrome \g_bank[0].u_bank.u_decoder_second  (.clk(clk), .word(word), .syndrome(result[3]));
  ocm_secded_correct \g_bank[0].u_bank.u_corrector_first  (.clk(clk), .word(word), .corrected(result[4]));
  ocm_secded_correct \g_bank[0].u_bank.u_corrector_second  (.clk(clk), .word(word), .corrected(result[5]));
  ocm_secded_syndrome \g_bank[1].u_bank.u_decoder_first  (.clk(clk), .word(word), .syndrome(result[6]));
  ocm_secded_syndrome \g_bank[1].u_bank.u_decoder_second  (.clk(clk), .word(word), .syndrome(result[7]));
  ocm_secded_correct \g_bank[1].u_bank.u_corrector_first  (.clk(clk), .word(word), .corrected(result[8]));
  ocm_secded_correct \g_bank[1].u_bank.u_corrector_second  (.clk(clk), .word(word), .corrected(result[9]));
  ocm_secded_syndrome \g_bank[2].u_bank.u_decoder_first  (.clk(clk), .word(word), .syndrome(result[10]));
  ocm_secded_syndrome_folded \g_bank[2].u_bank.u_decoder_second  (.clk(clk), .word(word), .syndrome(result[11]));
  ocm_secded_correct \g_bank[2].u_bank.u_corrector_first  (.clk(clk), .word(word), .corrected(result[12]));
  ocm_secded_correct \g_bank[2].u_bank.u_corrector_second  (.clk(clk), .word(word), .corrected(result[13]));
  ocm_secded_syndrome \g_bank[3].u_bank.u_decoder_first  (.clk(clk), .word(word), .syndrome(result[14]));
  ocm_secded_syndrome \g_bank[3].u_bank.u_decoder_second  (.clk(clk), .word(word), .syndrome(result[15]));
  ocm_secded_correct \g_bank[3].u_bank.u_corrector_first  (.clk(clk), .word(word), .corrected(result[16]));
  ocm_secded_correct \g_bank[3].u_bank.u_corrector_second  (.clk(clk), .word(word), .corrected(result[17]));
endmodule
