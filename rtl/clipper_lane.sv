// ----------------------------------------------------------------
// clipper_lane.sv
// Residue datapath of one clipper lane
// ----------------------------------------------------------------

module clipper_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [11:0] level,
  input  logic [23:0] level_square,
  input  logic        emit,
  input  logic [23:0] sample,
  output logic [23:0] residue,
  output logic        clipped
);

  // Stages 2 to 7 have no reset. The residue register loads zero for every
  // slot without a sample (emit low), so their start values never reach it.

  // ----------------------------------------------------------------
  // Stage 2: power
  // ----------------------------------------------------------------

  logic signed [11:0] sample_i;
  logic signed [11:0] sample_q;
  logic signed [23:0] square_i;
  logic signed [23:0] square_q;

  assign sample_i = sample[11:0];
  assign sample_q = sample[23:12];
  assign square_i = sample_i * sample_i;
  assign square_q = sample_q * sample_q;

  logic        [23:0] power_s2;
  logic signed [11:0] i_s2;
  logic signed [11:0] q_s2;

  always_ff @(posedge clk) begin
    power_s2 <= unsigned'(square_i) + unsigned'(square_q);
    i_s2     <= sample_i;
    q_s2     <= sample_q;
  end

  // ----------------------------------------------------------------
  // Stage 3: threshold and normalization
  // ----------------------------------------------------------------

  logic [3:0] half_log;
  logic [5:0] index;
  logic       clip;

  // half_log = floor(log2(power)) / 2, the top non-zero bit pair
  always_comb begin
    half_log = '0;
    for (int pair = 0; pair < 12; pair++) begin
      if (power_s2[2*pair +: 2] != 2'b00) begin
        half_log = 4'(pair);
      end
    end
  end

  assign index = 6'({power_s2, 4'b0000} >> {half_log, 1'b0});
  assign clip  = (level != 12'd0) && (power_s2 > level_square);

  logic               clip_s3;
  logic [3:0]         half_log_s3;
  logic [5:0]         index_s3;
  logic signed [11:0] i_s3;
  logic signed [11:0] q_s3;

  always_ff @(posedge clk) begin
    clip_s3     <= clip;
    half_log_s3 <= half_log;
    index_s3    <= index;
    i_s3        <= i_s2;
    q_s3        <= q_s2;
  end

  // ----------------------------------------------------------------
  // Stage 4: reciprocal root
  // ----------------------------------------------------------------

  // computed as round(65536 / sqrt(index)) for index 16 to 63
  logic [14:0] root;

  always_comb begin
    case (index_s3)
      6'd16:   root = 15'd16384;
      6'd17:   root = 15'd15895;
      6'd18:   root = 15'd15447;
      6'd19:   root = 15'd15035;
      6'd20:   root = 15'd14654;
      6'd21:   root = 15'd14301;
      6'd22:   root = 15'd13972;
      6'd23:   root = 15'd13665;
      6'd24:   root = 15'd13377;
      6'd25:   root = 15'd13107;
      6'd26:   root = 15'd12853;
      6'd27:   root = 15'd12612;
      6'd28:   root = 15'd12385;
      6'd29:   root = 15'd12170;
      6'd30:   root = 15'd11965;
      6'd31:   root = 15'd11771;
      6'd32:   root = 15'd11585;
      6'd33:   root = 15'd11408;
      6'd34:   root = 15'd11239;
      6'd35:   root = 15'd11078;
      6'd36:   root = 15'd10923;
      6'd37:   root = 15'd10774;
      6'd38:   root = 15'd10631;
      6'd39:   root = 15'd10494;
      6'd40:   root = 15'd10362;
      6'd41:   root = 15'd10235;
      6'd42:   root = 15'd10112;
      6'd43:   root = 15'd9994;
      6'd44:   root = 15'd9880;
      6'd45:   root = 15'd9770;
      6'd46:   root = 15'd9663;
      6'd47:   root = 15'd9559;
      6'd48:   root = 15'd9459;
      6'd49:   root = 15'd9362;
      6'd50:   root = 15'd9268;
      6'd51:   root = 15'd9177;
      6'd52:   root = 15'd9088;
      6'd53:   root = 15'd9002;
      6'd54:   root = 15'd8918;
      6'd55:   root = 15'd8837;
      6'd56:   root = 15'd8758;
      6'd57:   root = 15'd8680;
      6'd58:   root = 15'd8605;
      6'd59:   root = 15'd8532;
      6'd60:   root = 15'd8461;
      6'd61:   root = 15'd8391;
      6'd62:   root = 15'd8323;
      6'd63:   root = 15'd8257;
      // below 16 only for a zero power, which never clips
      default: root = 15'd0;
    endcase
  end

  logic               clip_s4;
  logic [3:0]         half_log_s4;
  logic [14:0]        root_s4;
  logic signed [11:0] i_s4;
  logic signed [11:0] q_s4;

  always_ff @(posedge clk) begin
    clip_s4     <= clip_s3;
    half_log_s4 <= half_log_s3;
    root_s4     <= root;
    i_s4        <= i_s3;
    q_s4        <= q_s3;
  end

  // ----------------------------------------------------------------
  // Stage 5: level times root
  // ----------------------------------------------------------------

  logic               clip_s5;
  logic [3:0]         half_log_s5;
  logic [25:0]        scaled_s5;
  logic signed [11:0] i_s5;
  logic signed [11:0] q_s5;

  always_ff @(posedge clk) begin
    clip_s5     <= clip_s4;
    half_log_s5 <= half_log_s4;
    scaled_s5   <= level * root_s4;
    i_s5        <= i_s4;
    q_s5        <= q_s4;
  end

  assign clipped = clip_s5;

  // ----------------------------------------------------------------
  // Stage 6: gain
  // ----------------------------------------------------------------

  logic [25:0] ratio;
  logic [12:0] gain;

  // a zero gain gives the zero residue of an unclipped sample
  assign ratio = scaled_s5 >> (half_log_s5 + 4'd2);
  assign gain  = (!clip_s5 || ratio[25:12] != '0) ? 13'd0 : 13'd4096 - {1'b0, ratio[11:0]};

  logic [12:0]        gain_s6;
  logic signed [11:0] i_s6;
  logic signed [11:0] q_s6;

  always_ff @(posedge clk) begin
    gain_s6 <= gain;
    i_s6    <= i_s5;
    q_s6    <= q_s5;
  end

  // ----------------------------------------------------------------
  // Stage 7: sample times gain
  // ----------------------------------------------------------------

  // the low twelve bits go in the floor of the shift
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [13:0] gain_signed;
  logic signed [23:0] product_i;
  logic signed [23:0] product_q;
  /* verilator lint_on UNUSEDSIGNAL */

  assign gain_signed = {1'b0, gain_s6};
  assign product_i   = i_s6 * gain_signed;
  assign product_q   = q_s6 * gain_signed;

  logic signed [11:0] shrink_i_s7;
  logic signed [11:0] shrink_q_s7;

  always_ff @(posedge clk) begin
    shrink_i_s7 <= product_i[23:12];
    shrink_q_s7 <= product_q[23:12];
  end

  // ----------------------------------------------------------------
  // Stage 8: negate and limit
  // ----------------------------------------------------------------

  logic [11:0] residue_i;
  logic [11:0] residue_q;

  assign residue_i = (shrink_i_s7 == -12'sd2048) ? 12'd2047 : 12'(-shrink_i_s7);
  assign residue_q = (shrink_q_s7 == -12'sd2048) ? 12'd2047 : 12'(-shrink_q_s7);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      residue <= '0;
    end else if (emit) begin
      residue <= {residue_q, residue_i};
    end else begin
      residue <= '0;
    end
  end

endmodule
