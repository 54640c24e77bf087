// ============================================================================
// cbr_input.sv : input handshake, packet parsing, threshold register
// ============================================================================

module cbr_input (
  input  logic         clk,
  input  logic         rst,
  input  logic         port_close,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [255:0] in_data,
  input  logic         in_last,

  output logic         hdr_valid,
  input  logic         hdr_ready,
  output logic [2:0]   hdr_variant,
  output logic [15:0]  hdr_x,
  output logic [15:0]  hdr_y,
  output logic [255:0] hdr_bias,
  output logic [7:0]   hdr_threshold,

  output logic         pix_valid,
  input  logic         pix_ready,
  output logic [255:0] pix_data,
  output logic [255:0] detect_data,

  output logic         lib_valid,
  input  logic         lib_ready,
  output logic [5:0]   lib_patch,
  output logic [2:0]   lib_pair,
  output logic [255:0] lib_data
);

  typedef enum logic [2:0] {
    HEADER,
    BIAS,
    PIXEL,
    LIBRARY,
    DISCARD
  } parse_state_t;

  localparam logic [1:0] TYPE_TILE      = 2'd0;
  localparam logic [1:0] TYPE_PATCH     = 2'd1;
  localparam logic [1:0] TYPE_THRESHOLD = 2'd2;

  // ==========================================================================
  // Port register and skid register
  // ==========================================================================

  logic         ready_reg;
  logic         in_accept;

  logic         beat_valid;
  logic [255:0] beat_data;
  logic         beat_last;
  logic         beat_taken;
  logic         beat_free;
  logic         beat_valid_next;

  logic         skid_valid;
  logic [255:0] skid_data;
  logic         skid_last;
  logic         skid_valid_next;

  parse_state_t state;
  logic [7:0]   beat_count;

  assign in_ready  = ready_reg;
  assign in_accept = in_valid & ready_reg;

  always_comb begin
    case (state)
      HEADER  : beat_taken = beat_valid;
      BIAS    : beat_taken = beat_valid & hdr_ready;
      PIXEL   : beat_taken = beat_valid & pix_ready;
      LIBRARY : beat_taken = beat_valid & lib_ready;
      default : beat_taken = beat_valid;
    endcase
  end

  assign beat_free       = ~beat_valid | beat_taken;
  assign beat_valid_next = beat_free ? (skid_valid | in_accept) : 1'b1;
  assign skid_valid_next = skid_valid ? ~beat_free : (in_accept & ~beat_free);

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_reg  <= 1'b0;
      beat_valid <= 1'b0;
      skid_valid <= 1'b0;
    end
    else begin
      ready_reg  <= ~port_close & ~(beat_valid_next & skid_valid_next);
      beat_valid <= beat_valid_next;
      skid_valid <= skid_valid_next;
    end
  end

  // The skid register samples the port whenever it is empty
  always_ff @(posedge clk) begin
    if (~skid_valid) begin
      skid_data <= in_data;
      skid_last <= in_last;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_free) begin
      beat_data <= skid_valid ? skid_data : in_data;
      beat_last <= skid_valid ? skid_last : in_last;
    end
  end

  // A copy of the beat register feeds the detector alone, so that its
  // window logic starts beside it and not at the tile buffer's side
  logic [255:0] detect_copy;

  always_ff @(posedge clk) begin
    if (beat_free)
      detect_copy <= skid_valid ? skid_data : in_data;
  end

  // ==========================================================================
  // Packet parser
  // ==========================================================================

  logic [7:0] threshold;

  always_ff @(posedge clk) begin
    if (rst) begin
      state      <= HEADER;
      beat_count <= '0;
      threshold  <= 8'd128;
    end
    else if (beat_taken) begin
      case (state)
        HEADER : begin
          beat_count <= '0;
          case (beat_data[1:0])
            TYPE_TILE : begin
              state <= BIAS;
            end
            TYPE_PATCH : begin
              state <= LIBRARY;
            end
            TYPE_THRESHOLD : begin
              threshold <= beat_data[15:8];
              state     <= beat_last ? HEADER : DISCARD;
            end
            default : begin
              state <= beat_last ? HEADER : DISCARD;
            end
          endcase
        end
        BIAS : begin
          state <= PIXEL;
        end
        PIXEL : begin
          beat_count <= beat_count + 8'd1;
          if (beat_count == 8'd255)
            state <= HEADER;
        end
        LIBRARY : begin
          beat_count <= beat_count + 8'd1;
          if (beat_count[2:0] == 3'd7)
            state <= HEADER;
        end
        default : begin
          if (beat_last)
            state <= HEADER;
        end
      endcase
    end
  end

  // Header fields
  // A tile's own threshold is lib_patch with bits [15:14] above it, so only
  // the flag and the two top bits are new registers.
  logic       own_threshold;
  logic [1:0] own_threshold_high;

  always_ff @(posedge clk) begin
    if (beat_taken && state == HEADER) begin
      hdr_variant        <= beat_data[4:2];
      hdr_x              <= beat_data[31:16];
      hdr_y              <= beat_data[47:32];
      lib_patch          <= beat_data[13:8];
      own_threshold      <= beat_data[5];
      own_threshold_high <= beat_data[15:14];
    end
  end

  // ==========================================================================
  // Unit outputs
  // ==========================================================================

  assign hdr_valid     = beat_valid & (state == BIAS);
  assign hdr_bias      = beat_data;
  assign hdr_threshold = own_threshold ? {own_threshold_high, lib_patch} : threshold;

  assign pix_valid     = beat_valid & (state == PIXEL);
  assign pix_data      = beat_data;
  assign detect_data   = detect_copy;

  assign lib_valid     = beat_valid & (state == LIBRARY);
  assign lib_pair      = beat_count[2:0];
  assign lib_data      = beat_data;

endmodule
