// Pipelined rounding divider

module tpf_divider #(
  parameter int NUMERATOR_WIDTH   = 35,
  parameter int DENOMINATOR_WIDTH = 23,
  parameter int TAG_WIDTH         = 8
) (
  input  logic                                clk,
  input  logic                                reset,
  input  logic                                in_valid,
  input  logic signed [NUMERATOR_WIDTH-1:0]   numerator,
  input  logic        [DENOMINATOR_WIDTH-1:0] denominator,
  input  logic        [TAG_WIDTH-1:0]         in_tag,
  output logic                                out_valid,
  output logic signed [11:0]                  quotient,
  output logic                                out_empty,
  output logic        [TAG_WIDTH-1:0]         out_tag
);

  localparam int STEPS           = 12;
  localparam int MAGNITUDE_WIDTH = (NUMERATOR_WIDTH > STEPS + 1) ? NUMERATOR_WIDTH : STEPS + 1;
  localparam int HIGH_WIDTH      = MAGNITUDE_WIDTH - STEPS;
  localparam int COMPARE_WIDTH   = ((HIGH_WIDTH > DENOMINATOR_WIDTH) ? HIGH_WIDTH : DENOMINATOR_WIDTH) + 1;

  // A negative numerator is divided as its ones' complement, |n| - 1, which
  // avoids a carry chain at the input. The rounding step then compares
  // 2r + 2 with the denominator instead of 2r, which gives the same result.
  logic signed [MAGNITUDE_WIDTH-1:0] numerator_extended;
  logic                              numerator_negative;

  assign numerator_extended = MAGNITUDE_WIDTH'(numerator);
  assign numerator_negative = numerator[NUMERATOR_WIDTH-1];

  // Register the magnitude
  logic                         input_valid;
  logic [MAGNITUDE_WIDTH-1:0]   input_magnitude;
  logic [DENOMINATOR_WIDTH-1:0] input_denominator;
  logic                         input_negative;
  logic                         input_empty;
  logic [TAG_WIDTH-1:0]         input_tag;

  always_ff @(posedge clk) begin
    if (reset) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_magnitude   <= numerator_extended ^ {MAGNITUDE_WIDTH{numerator_negative}};
    input_denominator <= denominator;
    input_negative    <= numerator_negative;
    input_empty       <= denominator == '0;
    input_tag         <= in_tag;
  end

  // Flag quotients of 4096 and more
  logic [COMPARE_WIDTH-1:0] high_part;
  logic [COMPARE_WIDTH-1:0] high_difference;
  logic                     high_overflow;

  assign high_part       = COMPARE_WIDTH'(input_magnitude[MAGNITUDE_WIDTH-1:STEPS]);
  assign high_difference = high_part - COMPARE_WIDTH'(input_denominator);
  assign high_overflow   = ~high_difference[COMPARE_WIDTH-1];

  // Quotient steps, one subtract and select each
  logic                         step_valid       [STEPS];
  logic [DENOMINATOR_WIDTH-1:0] step_remainder   [STEPS];
  logic [STEPS-1:0]             step_bits        [STEPS];
  logic [DENOMINATOR_WIDTH-1:0] step_denominator [STEPS];
  logic                         step_negative    [STEPS];
  logic                         step_overflow    [STEPS];
  logic                         step_empty       [STEPS];
  logic [TAG_WIDTH-1:0]         step_tag         [STEPS];

  for (genvar k = 0; k < STEPS; k++) begin : gen_step
    logic                         previous_valid;
    logic [DENOMINATOR_WIDTH-1:0] previous_remainder;
    logic [STEPS-1:0]             previous_bits;
    logic [DENOMINATOR_WIDTH-1:0] previous_denominator;
    logic                         previous_negative;
    logic                         previous_overflow;
    logic                         previous_empty;
    logic [TAG_WIDTH-1:0]         previous_tag;
    logic [DENOMINATOR_WIDTH:0]   trial;
    logic [DENOMINATOR_WIDTH+1:0] difference;
    logic                         fits;

    if (k == 0) begin : gen_first
      assign previous_valid       = input_valid;
      assign previous_remainder   = DENOMINATOR_WIDTH'(high_part);
      assign previous_bits        = input_magnitude[STEPS-1:0];
      assign previous_denominator = input_denominator;
      assign previous_negative    = input_negative;
      assign previous_overflow    = high_overflow;
      assign previous_empty       = input_empty;
      assign previous_tag         = input_tag;
    end else begin : gen_next
      assign previous_valid       = step_valid[k-1];
      assign previous_remainder   = step_remainder[k-1];
      assign previous_bits        = step_bits[k-1];
      assign previous_denominator = step_denominator[k-1];
      assign previous_negative    = step_negative[k-1];
      assign previous_overflow    = step_overflow[k-1];
      assign previous_empty       = step_empty[k-1];
      assign previous_tag         = step_tag[k-1];
    end

    assign trial      = {previous_remainder, previous_bits[STEPS-1]};
    assign difference = {1'b0, trial} - {2'b00, previous_denominator};
    assign fits       = ~difference[DENOMINATOR_WIDTH+1];

    always_ff @(posedge clk) begin
      if (reset) begin
        step_valid[k] <= 1'b0;
      end else begin
        step_valid[k] <= previous_valid;
      end
    end

    always_ff @(posedge clk) begin
      step_remainder[k] <= fits ? difference[DENOMINATOR_WIDTH-1:0] : trial[DENOMINATOR_WIDTH-1:0];
      step_bits[k]      <= {previous_bits[STEPS-2:0], fits};
      step_negative[k]  <= previous_negative;
      step_overflow[k]  <= previous_overflow;
      step_empty[k]     <= previous_empty;
      step_tag[k]       <= previous_tag;
    end

    // Hand the rounding step d - 1 for a negative numerator
    if (k == STEPS - 1) begin : gen_last
      always_ff @(posedge clk) begin
        step_denominator[k] <= previous_denominator - DENOMINATOR_WIDTH'(previous_negative);
      end
    end else begin : gen_middle
      always_ff @(posedge clk) begin
        step_denominator[k] <= previous_denominator;
      end
    end
  end

  // Decide the rounding bit
  logic                         last_negative;
  logic [STEPS-1:0]             last_quotient;
  logic [DENOMINATOR_WIDTH:0]   round_trial;
  logic [DENOMINATOR_WIDTH+1:0] round_difference;
  logic                         round_up;

  assign last_negative    = step_negative[STEPS-1];
  assign last_quotient    = step_bits[STEPS-1];
  assign round_trial      = {step_remainder[STEPS-1], last_negative};
  assign round_difference = {1'b0, round_trial} - {2'b00, step_denominator[STEPS-1]};
  assign round_up         = ~round_difference[DENOMINATOR_WIDTH+1];

  // Prepare both rounded results
  logic [11:0] toggled;
  logic [11:0] incremented;
  logic [11:0] limit;
  logic        saturate_down;
  logic        saturate_up;
  logic [11:0] result_down;
  logic [11:0] result_up;

  assign toggled       = last_quotient ^ {12{last_negative}};
  assign incremented   = toggled + 12'd1;
  assign limit         = last_negative ? 12'h800 : 12'h7ff;
  assign saturate_down = step_overflow[STEPS-1] | (last_quotient[11] & (~last_negative | (last_quotient[10:0] != '0)));
  assign saturate_up   = step_overflow[STEPS-1] | last_quotient[11] | (~last_negative & (last_quotient[10:0] == '1));

  always_comb begin
    if (step_empty[STEPS-1]) begin
      result_down = '0;
      result_up   = '0;
    end else begin
      result_down = saturate_down ? limit : (last_negative ? incremented : toggled);
      result_up   = saturate_up ? limit : (last_negative ? toggled : incremented);
    end
  end

  // Register the outputs
  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= step_valid[STEPS-1];
    end
  end

  always_ff @(posedge clk) begin
    quotient  <= round_up ? result_up : result_down;
    out_empty <= step_empty[STEPS-1];
    out_tag   <= step_tag[STEPS-1];
  end

endmodule
