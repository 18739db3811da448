// ============================================================================
// rxfe_preamble_rom.sv : preamble table, written by model/preamble.py
// ============================================================================

module rxfe_preamble_rom (
  input  logic [5:0]        index,
  output logic signed [7:0] sample_i,
  output logic signed [7:0] sample_q
);

  always_comb begin
    case (index)
      6'd0  : begin sample_i = -8'sd90;   sample_q = 8'sd45;    end
      6'd1  : begin sample_i = -8'sd101;  sample_q = -8'sd47;   end
      6'd2  : begin sample_i = -8'sd75;   sample_q = -8'sd87;   end
      6'd3  : begin sample_i = -8'sd105;  sample_q = 8'sd24;    end
      6'd4  : begin sample_i = -8'sd91;   sample_q = 8'sd48;    end
      6'd5  : begin sample_i = -8'sd45;   sample_q = -8'sd102;  end
      6'd6  : begin sample_i = -8'sd28;   sample_q = -8'sd99;   end
      6'd7  : begin sample_i = 8'sd30;    sample_q = 8'sd101;   end
      6'd8  : begin sample_i = 8'sd78;    sample_q = 8'sd97;    end
      6'd9  : begin sample_i = -8'sd8;    sample_q = -8'sd112;  end
      6'd10 : begin sample_i = -8'sd37;   sample_q = -8'sd109;  end
      6'd11 : begin sample_i = 8'sd83;    sample_q = -8'sd6;    end
      6'd12 : begin sample_i = 8'sd76;    sample_q = -8'sd87;   end
      6'd13 : begin sample_i = -8'sd60;   sample_q = -8'sd59;   end
      6'd14 : begin sample_i = -8'sd81;   sample_q = 8'sd51;    end
      6'd15 : begin sample_i = -8'sd49;   sample_q = -8'sd82;   end
      6'd16 : begin sample_i = -8'sd101;  sample_q = -8'sd105;  end
      6'd17 : begin sample_i = -8'sd101;  sample_q = 8'sd91;    end
      6'd18 : begin sample_i = 8'sd16;    sample_q = 8'sd112;   end
      6'd19 : begin sample_i = 8'sd54;    sample_q = 8'sd97;    end
      6'd20 : begin sample_i = 8'sd22;    sample_q = 8'sd127;   end
      6'd21 : begin sample_i = 8'sd80;    sample_q = 8'sd68;    end
      6'd22 : begin sample_i = 8'sd57;    sample_q = 8'sd105;   end
      6'd23 : begin sample_i = -8'sd87;   sample_q = 8'sd99;    end
      6'd24 : begin sample_i = -8'sd99;   sample_q = -8'sd3;    end
      6'd25 : begin sample_i = -8'sd41;   sample_q = 8'sd103;   end
      6'd26 : begin sample_i = 8'sd14;    sample_q = 8'sd115;   end
      6'd27 : begin sample_i = 8'sd111;   sample_q = -8'sd37;   end
      6'd28 : begin sample_i = 8'sd78;    sample_q = 8'sd67;    end
      6'd29 : begin sample_i = 8'sd9;     sample_q = 8'sd96;    end
      6'd30 : begin sample_i = 8'sd67;    sample_q = -8'sd105;  end
      6'd31 : begin sample_i = 8'sd27;    sample_q = -8'sd79;   end
      6'd32 : begin sample_i = -8'sd80;   sample_q = 8'sd55;    end
      6'd33 : begin sample_i = -8'sd88;   sample_q = 8'sd89;    end
      6'd34 : begin sample_i = -8'sd57;   sample_q = 8'sd62;    end
      6'd35 : begin sample_i = 8'sd56;    sample_q = -8'sd93;   end
      6'd36 : begin sample_i = 8'sd91;    sample_q = -8'sd92;   end
      6'd37 : begin sample_i = -8'sd57;   sample_q = 8'sd116;   end
      6'd38 : begin sample_i = -8'sd44;   sample_q = 8'sd73;    end
      6'd39 : begin sample_i = 8'sd35;    sample_q = -8'sd102;  end
      6'd40 : begin sample_i = -8'sd58;   sample_q = -8'sd108;  end
      6'd41 : begin sample_i = -8'sd40;   sample_q = -8'sd101;  end
      6'd42 : begin sample_i = 8'sd90;    sample_q = -8'sd68;   end
      6'd43 : begin sample_i = 8'sd116;   sample_q = 8'sd47;    end
      6'd44 : begin sample_i = 8'sd52;    sample_q = 8'sd88;    end
      6'd45 : begin sample_i = -8'sd67;   sample_q = 8'sd76;    end
      6'd46 : begin sample_i = -8'sd51;   sample_q = 8'sd96;    end
      6'd47 : begin sample_i = 8'sd30;    sample_q = 8'sd79;    end
      6'd48 : begin sample_i = -8'sd88;   sample_q = 8'sd2;     end
      6'd49 : begin sample_i = -8'sd101;  sample_q = 8'sd13;    end
      6'd50 : begin sample_i = 8'sd2;     sample_q = 8'sd117;   end
      6'd51 : begin sample_i = -8'sd95;   sample_q = 8'sd61;    end
      6'd52 : begin sample_i = -8'sd49;   sample_q = -8'sd94;   end
      6'd53 : begin sample_i = 8'sd86;    sample_q = -8'sd101;  end
      6'd54 : begin sample_i = -8'sd75;   sample_q = -8'sd66;   end
      6'd55 : begin sample_i = -8'sd115;  sample_q = -8'sd12;   end
      6'd56 : begin sample_i = 8'sd0;     sample_q = 8'sd118;   end
      6'd57 : begin sample_i = -8'sd74;   sample_q = 8'sd76;    end
      6'd58 : begin sample_i = -8'sd11;   sample_q = -8'sd90;   end
      6'd59 : begin sample_i = 8'sd94;    sample_q = -8'sd87;   end
      6'd60 : begin sample_i = -8'sd102;  sample_q = -8'sd25;   end
      6'd61 : begin sample_i = -8'sd127;  sample_q = -8'sd30;   end
      6'd62 : begin sample_i = 8'sd109;   sample_q = -8'sd5;    end
      6'd63 : begin sample_i = 8'sd85;    sample_q = 8'sd48;    end
    endcase
  end

endmodule
