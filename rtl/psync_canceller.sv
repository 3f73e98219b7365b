module psync_canceller
  import psync_pkg::*;
(
  input  logic        clock,
  input  logic        reset_n,
  input  logic [11:0] fe_i,
  input  logic [11:0] fe_q,
  input  logic        mod_chip,
  input  logic        mod_epoch,
  input  logic [2:0]  mod_phase,
  input  logic        cancel_enable,
  input  logic        cancel_adapt,
  input  logic [3:0]  step,
  input  logic [3:0]  rq_shift,
  output logic        sample_epoch,
  output logic [3:0]  residual_i,
  output logic [3:0]  residual_q,
  output logic        residual_valid,
  output logic        residual_epoch,
  output logic [2:0]  residual_mphase,
  output logic [19:0] w0_re,
  output logic [19:0] w0_im,
  output logic [19:0] w1_re,
  output logic [19:0] w1_im
);

  // product with the replica c * t(phase): scale by 8 or by 6 (1 + j), then turn by quarter cycles
  function automatic logic [47:0] weight_product(
    input logic signed [19:0] re,
    input logic signed [19:0] im,
    input logic               chip,
    input logic [2:0]         phase
  );
    logic signed [20:0] difference;
    logic signed [20:0] sum;
    logic signed [23:0] scaled_re;
    logic signed [23:0] scaled_im;
    difference = re - im;
    sum = re + im;
    if (phase[0]) begin
      scaled_re = (24'(difference) <<< 2) + (24'(difference) <<< 1);
      scaled_im = (24'(sum) <<< 2) + (24'(sum) <<< 1);
    end else begin
      scaled_re = 24'(re) <<< 3;
      scaled_im = 24'(im) <<< 3;
    end
    case ({phase[2] ^ chip, phase[1]})
      2'd0: weight_product = {scaled_re, scaled_im};
      2'd1: weight_product = {-scaled_im, scaled_re};
      2'd2: weight_product = {-scaled_re, -scaled_im};
      default: weight_product = {scaled_im, -scaled_re};
    endcase
  endfunction

  function automatic logic [35:0] error_product(
    input logic signed [13:0] re,
    input logic signed [13:0] im,
    input logic               chip,
    input logic [2:0]         phase
  );
    logic signed [14:0] difference;
    logic signed [14:0] sum;
    logic signed [17:0] scaled_re;
    logic signed [17:0] scaled_im;
    difference = re - im;
    sum = re + im;
    if (phase[0]) begin
      scaled_re = (18'(difference) <<< 2) + (18'(difference) <<< 1);
      scaled_im = (18'(sum) <<< 2) + (18'(sum) <<< 1);
    end else begin
      scaled_re = 18'(re) <<< 3;
      scaled_im = 18'(im) <<< 3;
    end
    case ({phase[2] ^ chip, phase[1]})
      2'd0: error_product = {scaled_re, scaled_im};
      2'd1: error_product = {-scaled_im, scaled_re};
      2'd2: error_product = {-scaled_re, -scaled_im};
      default: error_product = {scaled_im, -scaled_re};
    endcase
  endfunction

  function automatic logic [13:0] saturate_error(input logic signed [17:0] value);
    if (value[17:13] == {5{value[17]}}) begin
      saturate_error = value[13:0];
    end else begin
      saturate_error = {value[17], {13{~value[17]}}};
    end
  endfunction

  function automatic logic [19:0] saturate_weight(input logic signed [20:0] value);
    if (value[20:19] == {2{value[20]}}) begin
      saturate_weight = value[19:0];
    end else begin
      saturate_weight = {value[20], {19{~value[20]}}};
    end
  endfunction

  function automatic logic [3:0] requantize(input logic signed [13:0] value, input logic [3:0] shift);
    logic signed [13:0] shifted;
    shifted = value >>> shift;
    if (shifted[13:3] == {11{shifted[13]}}) begin
      requantize = shifted[3:0];
    end else begin
      requantize = {shifted[13], {3{~shifted[13]}}};
    end
  endfunction

  // pin registers
  logic        sample_valid;
  logic [11:0] sample_i;
  logic [11:0] sample_q;
  logic        sample_chip;
  logic [2:0]  sample_phase;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      sample_valid <= 1'b0;
      sample_i <= 12'd0;
      sample_q <= 12'd0;
      sample_chip <= 1'b0;
      sample_epoch <= 1'b0;
      sample_phase <= 3'd0;
    end else begin
      sample_valid <= 1'b1;
      sample_i <= fe_i;
      sample_q <= fe_q;
      sample_chip <= mod_chip;
      sample_epoch <= mod_epoch;
      sample_phase <= mod_phase;
    end
  end

  // configuration applied from the epoch sample on
  logic       applied_enable;
  logic       applied_adapt;
  logic [3:0] applied_step;
  logic [3:0] applied_rq_shift;
  logic       enable_now;
  logic       adapt_now;
  logic [3:0] step_now;

  assign enable_now = sample_epoch ? cancel_enable : applied_enable;
  assign adapt_now = enable_now & (sample_epoch ? cancel_adapt : applied_adapt);
  assign step_now = sample_epoch ? step : applied_step;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      applied_enable <= 1'b0;
      applied_adapt <= 1'b0;
      applied_step <= STEP_RESET;
      applied_rq_shift <= RQ_SHIFT_RESET;
    end else if (sample_epoch) begin
      applied_enable <= cancel_enable;
      applied_adapt <= cancel_adapt;
      applied_step <= step;
      applied_rq_shift <= rq_shift;
    end
  end

  // replica of the two samples before, zero until they are valid
  logic       previous_valid;
  logic       previous_chip;
  logic [2:0] previous_phase;
  logic       older_valid;
  logic       older_chip;
  logic [2:0] older_phase;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      previous_valid <= 1'b0;
      previous_chip <= 1'b0;
      previous_phase <= 3'd0;
      older_valid <= 1'b0;
      older_chip <= 1'b0;
      older_phase <= 3'd0;
    end else begin
      previous_valid <= sample_valid;
      previous_chip <= sample_chip;
      previous_phase <= sample_phase;
      older_valid <= previous_valid;
      older_chip <= previous_chip;
      older_phase <= previous_phase;
    end
  end

  // cancellation: e(n) = x(n) - (w0 r(n) + w1 r(n-1)) >>> 8
  logic [47:0]        tap0_product;
  logic [47:0]        tap1_product;
  logic signed [24:0] sum_re;
  logic signed [24:0] sum_im;
  logic signed [17:0] difference_re;
  logic signed [17:0] difference_im;
  logic [13:0]        error_re;
  logic [13:0]        error_im;

  assign tap0_product = weight_product(w0_re, w0_im, sample_chip, sample_phase);
  assign tap1_product = previous_valid ? weight_product(w1_re, w1_im, previous_chip, previous_phase) : 48'd0;
  assign sum_re = 25'($signed(tap0_product[47:24])) + 25'($signed(tap1_product[47:24]));
  assign sum_im = 25'($signed(tap0_product[23:0])) + 25'($signed(tap1_product[23:0]));
  assign difference_re = 18'($signed(sample_i)) - 18'(sum_re >>> 8);
  assign difference_im = 18'($signed(sample_q)) - 18'(sum_im >>> 8);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      error_re <= 14'd0;
      error_im <= 14'd0;
    end else if (enable_now) begin
      error_re <= saturate_error(difference_re);
      error_im <= saturate_error(difference_im);
    end else begin
      error_re <= 14'($signed(sample_i));
      error_im <= 14'($signed(sample_q));
    end
  end

  // delayed update: wk(n+1) = wk(n) + (e(n-1) conj(r(n-1-k))) >>> STEP
  logic [35:0]        update0_product;
  logic [35:0]        update1_product;
  logic signed [17:0] update0_re;
  logic signed [17:0] update0_im;
  logic signed [17:0] update1_re;
  logic signed [17:0] update1_im;

  assign update0_product = previous_valid ? error_product(error_re, error_im, previous_chip, -previous_phase) : 36'd0;
  assign update1_product = older_valid ? error_product(error_re, error_im, older_chip, -older_phase) : 36'd0;
  assign update0_re = $signed(update0_product[35:18]) >>> step_now;
  assign update0_im = $signed(update0_product[17:0]) >>> step_now;
  assign update1_re = $signed(update1_product[35:18]) >>> step_now;
  assign update1_im = $signed(update1_product[17:0]) >>> step_now;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      w0_re <= 20'd0;
      w0_im <= 20'd0;
      w1_re <= 20'd0;
      w1_im <= 20'd0;
    end else if (adapt_now) begin
      w0_re <= saturate_weight(21'($signed(w0_re)) + 21'(update0_re));
      w0_im <= saturate_weight(21'($signed(w0_im)) + 21'(update0_im));
      w1_re <= saturate_weight(21'($signed(w1_re)) + 21'(update1_re));
      w1_im <= saturate_weight(21'($signed(w1_im)) + 21'(update1_im));
    end
  end

  // sample marks along the pipeline
  logic       stage_valid;
  logic       stage_epoch;
  logic [2:0] stage_mphase;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      stage_valid <= 1'b0;
      stage_epoch <= 1'b0;
      stage_mphase <= 3'd0;
      residual_valid <= 1'b0;
      residual_epoch <= 1'b0;
      residual_mphase <= 3'd0;
    end else begin
      stage_valid <= sample_valid;
      stage_epoch <= sample_epoch;
      stage_mphase <= sample_phase;
      residual_valid <= stage_valid;
      residual_epoch <= stage_epoch;
      residual_mphase <= stage_mphase;
    end
  end

  // requantizer
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      residual_i <= 4'd0;
      residual_q <= 4'd0;
    end else begin
      residual_i <= requantize(error_re, applied_rq_shift);
      residual_q <= requantize(error_im, applied_rq_shift);
    end
  end

endmodule
