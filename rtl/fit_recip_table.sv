// Reciprocal seed table

module fit_recip_table (
  input  logic [5:0]  index,
  output logic [19:0] seed
);

  // Look up round(2^26 / (64.5 + index))
  always_comb begin
    case (index)
      6'd0: seed = 20'd1040448;
      6'd1: seed = 20'd1024563;
      6'd2: seed = 20'd1009156;
      6'd3: seed = 20'd994205;
      6'd4: seed = 20'd979691;
      6'd5: seed = 20'd965595;
      6'd6: seed = 20'd951899;
      6'd7: seed = 20'd938586;
      6'd8: seed = 20'd925640;
      6'd9: seed = 20'd913046;
      6'd10: seed = 20'd900790;
      6'd11: seed = 20'd888859;
      6'd12: seed = 20'd877240;
      6'd13: seed = 20'd865921;
      6'd14: seed = 20'd854890;
      6'd15: seed = 20'd844137;
      6'd16: seed = 20'd833650;
      6'd17: seed = 20'd823422;
      6'd18: seed = 20'd813441;
      6'd19: seed = 20'd803699;
      6'd20: seed = 20'd794188;
      6'd21: seed = 20'd784899;
      6'd22: seed = 20'd775825;
      6'd23: seed = 20'd766958;
      6'd24: seed = 20'd758292;
      6'd25: seed = 20'd749820;
      6'd26: seed = 20'd741534;
      6'd27: seed = 20'd733430;
      6'd28: seed = 20'd725501;
      6'd29: seed = 20'd717742;
      6'd30: seed = 20'd710147;
      6'd31: seed = 20'd702711;
      6'd32: seed = 20'd695429;
      6'd33: seed = 20'd688296;
      6'd34: seed = 20'd681308;
      6'd35: seed = 20'd674461;
      6'd36: seed = 20'd667750;
      6'd37: seed = 20'd661171;
      6'd38: seed = 20'd654721;
      6'd39: seed = 20'd648395;
      6'd40: seed = 20'd642190;
      6'd41: seed = 20'd636103;
      6'd42: seed = 20'd630130;
      6'd43: seed = 20'd624269;
      6'd44: seed = 20'd618515;
      6'd45: seed = 20'd612866;
      6'd46: seed = 20'd607320;
      6'd47: seed = 20'd601873;
      6'd48: seed = 20'd596523;
      6'd49: seed = 20'd591268;
      6'd50: seed = 20'd586104;
      6'd51: seed = 20'd581029;
      6'd52: seed = 20'd576042;
      6'd53: seed = 20'd571139;
      6'd54: seed = 20'd566320;
      6'd55: seed = 20'd561580;
      6'd56: seed = 20'd556920;
      6'd57: seed = 20'd552336;
      6'd58: seed = 20'd547827;
      6'd59: seed = 20'd543392;
      6'd60: seed = 20'd539027;
      6'd61: seed = 20'd534732;
      6'd62: seed = 20'd530505;
      6'd63: seed = 20'd526344;
    endcase
  end

endmodule
