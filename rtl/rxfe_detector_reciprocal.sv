// ============================================================================
// rxfe_detector_reciprocal.sv : noise-pass reciprocal table (model/reciprocal_table.py)
// ============================================================================

module rxfe_detector_reciprocal (
  input  logic [6:0]  index,
  output logic [15:0] value
);

  // round(2^24 / (257 + 2 index))
  always_comb begin
    case (index)
      7'd0   : value = 16'd65281;
      7'd1   : value = 16'd64777;
      7'd2   : value = 16'd64281;
      7'd3   : value = 16'd63792;
      7'd4   : value = 16'd63310;
      7'd5   : value = 16'd62836;
      7'd6   : value = 16'd62369;
      7'd7   : value = 16'd61909;
      7'd8   : value = 16'd61455;
      7'd9   : value = 16'd61008;
      7'd10  : value = 16'd60568;
      7'd11  : value = 16'd60133;
      7'd12  : value = 16'd59705;
      7'd13  : value = 16'd59283;
      7'd14  : value = 16'd58867;
      7'd15  : value = 16'd58457;
      7'd16  : value = 16'd58053;
      7'd17  : value = 16'd57654;
      7'd18  : value = 16'd57260;
      7'd19  : value = 16'd56872;
      7'd20  : value = 16'd56489;
      7'd21  : value = 16'd56111;
      7'd22  : value = 16'd55738;
      7'd23  : value = 16'd55370;
      7'd24  : value = 16'd55007;
      7'd25  : value = 16'd54649;
      7'd26  : value = 16'd54295;
      7'd27  : value = 16'd53946;
      7'd28  : value = 16'd53601;
      7'd29  : value = 16'd53261;
      7'd30  : value = 16'd52925;
      7'd31  : value = 16'd52593;
      7'd32  : value = 16'd52265;
      7'd33  : value = 16'd51942;
      7'd34  : value = 16'd51622;
      7'd35  : value = 16'd51306;
      7'd36  : value = 16'd50995;
      7'd37  : value = 16'd50686;
      7'd38  : value = 16'd50382;
      7'd39  : value = 16'd50081;
      7'd40  : value = 16'd49784;
      7'd41  : value = 16'd49490;
      7'd42  : value = 16'd49200;
      7'd43  : value = 16'd48913;
      7'd44  : value = 16'd48630;
      7'd45  : value = 16'd48349;
      7'd46  : value = 16'd48072;
      7'd47  : value = 16'd47798;
      7'd48  : value = 16'd47528;
      7'd49  : value = 16'd47260;
      7'd50  : value = 16'd46995;
      7'd51  : value = 16'd46733;
      7'd52  : value = 16'd46474;
      7'd53  : value = 16'd46218;
      7'd54  : value = 16'd45965;
      7'd55  : value = 16'd45714;
      7'd56  : value = 16'd45467;
      7'd57  : value = 16'd45222;
      7'd58  : value = 16'd44979;
      7'd59  : value = 16'd44739;
      7'd60  : value = 16'd44502;
      7'd61  : value = 16'd44267;
      7'd62  : value = 16'd44035;
      7'd63  : value = 16'd43805;
      7'd64  : value = 16'd43577;
      7'd65  : value = 16'd43352;
      7'd66  : value = 16'd43129;
      7'd67  : value = 16'd42908;
      7'd68  : value = 16'd42690;
      7'd69  : value = 16'd42474;
      7'd70  : value = 16'd42260;
      7'd71  : value = 16'd42048;
      7'd72  : value = 16'd41838;
      7'd73  : value = 16'd41631;
      7'd74  : value = 16'd41425;
      7'd75  : value = 16'd41222;
      7'd76  : value = 16'd41020;
      7'd77  : value = 16'd40820;
      7'd78  : value = 16'd40623;
      7'd79  : value = 16'd40427;
      7'd80  : value = 16'd40233;
      7'd81  : value = 16'd40041;
      7'd82  : value = 16'd39851;
      7'd83  : value = 16'd39662;
      7'd84  : value = 16'd39476;
      7'd85  : value = 16'd39291;
      7'd86  : value = 16'd39108;
      7'd87  : value = 16'd38926;
      7'd88  : value = 16'd38746;
      7'd89  : value = 16'd38568;
      7'd90  : value = 16'd38392;
      7'd91  : value = 16'd38217;
      7'd92  : value = 16'd38044;
      7'd93  : value = 16'd37872;
      7'd94  : value = 16'd37702;
      7'd95  : value = 16'd37533;
      7'd96  : value = 16'd37366;
      7'd97  : value = 16'd37200;
      7'd98  : value = 16'd37036;
      7'd99  : value = 16'd36873;
      7'd100 : value = 16'd36712;
      7'd101 : value = 16'd36552;
      7'd102 : value = 16'd36393;
      7'd103 : value = 16'd36236;
      7'd104 : value = 16'd36080;
      7'd105 : value = 16'd35926;
      7'd106 : value = 16'd35772;
      7'd107 : value = 16'd35620;
      7'd108 : value = 16'd35470;
      7'd109 : value = 16'd35320;
      7'd110 : value = 16'd35172;
      7'd111 : value = 16'd35026;
      7'd112 : value = 16'd34880;
      7'd113 : value = 16'd34735;
      7'd114 : value = 16'd34592;
      7'd115 : value = 16'd34450;
      7'd116 : value = 16'd34309;
      7'd117 : value = 16'd34169;
      7'd118 : value = 16'd34031;
      7'd119 : value = 16'd33893;
      7'd120 : value = 16'd33757;
      7'd121 : value = 16'd33622;
      7'd122 : value = 16'd33487;
      7'd123 : value = 16'd33354;
      7'd124 : value = 16'd33222;
      7'd125 : value = 16'd33091;
      7'd126 : value = 16'd32961;
      7'd127 : value = 16'd32832;
    endcase
  end

endmodule
