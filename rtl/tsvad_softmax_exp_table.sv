// Exponent table, EXP[f] = round(65536 * 2^(-f/64)) in Q0.16

module tsvad_softmax_exp_table (
  input  logic [5:0]  index,
  output logic [16:0] value
);

  always_comb begin
    case (index)
      6'd0: value = 17'd65536;
      6'd1: value = 17'd64830;
      6'd2: value = 17'd64132;
      6'd3: value = 17'd63441;
      6'd4: value = 17'd62757;
      6'd5: value = 17'd62081;
      6'd6: value = 17'd61413;
      6'd7: value = 17'd60751;
      6'd8: value = 17'd60097;
      6'd9: value = 17'd59449;
      6'd10: value = 17'd58809;
      6'd11: value = 17'd58176;
      6'd12: value = 17'd57549;
      6'd13: value = 17'd56929;
      6'd14: value = 17'd56316;
      6'd15: value = 17'd55709;
      6'd16: value = 17'd55109;
      6'd17: value = 17'd54515;
      6'd18: value = 17'd53928;
      6'd19: value = 17'd53347;
      6'd20: value = 17'd52773;
      6'd21: value = 17'd52204;
      6'd22: value = 17'd51642;
      6'd23: value = 17'd51085;
      6'd24: value = 17'd50535;
      6'd25: value = 17'd49991;
      6'd26: value = 17'd49452;
      6'd27: value = 17'd48920;
      6'd28: value = 17'd48393;
      6'd29: value = 17'd47871;
      6'd30: value = 17'd47356;
      6'd31: value = 17'd46846;
      6'd32: value = 17'd46341;
      6'd33: value = 17'd45842;
      6'd34: value = 17'd45348;
      6'd35: value = 17'd44859;
      6'd36: value = 17'd44376;
      6'd37: value = 17'd43898;
      6'd38: value = 17'd43425;
      6'd39: value = 17'd42958;
      6'd40: value = 17'd42495;
      6'd41: value = 17'd42037;
      6'd42: value = 17'd41584;
      6'd43: value = 17'd41136;
      6'd44: value = 17'd40693;
      6'd45: value = 17'd40255;
      6'd46: value = 17'd39821;
      6'd47: value = 17'd39392;
      6'd48: value = 17'd38968;
      6'd49: value = 17'd38548;
      6'd50: value = 17'd38133;
      6'd51: value = 17'd37722;
      6'd52: value = 17'd37316;
      6'd53: value = 17'd36914;
      6'd54: value = 17'd36516;
      6'd55: value = 17'd36123;
      6'd56: value = 17'd35734;
      6'd57: value = 17'd35349;
      6'd58: value = 17'd34968;
      6'd59: value = 17'd34591;
      6'd60: value = 17'd34219;
      6'd61: value = 17'd33850;
      6'd62: value = 17'd33486;
      6'd63: value = 17'd33125;
    endcase
  end

endmodule
