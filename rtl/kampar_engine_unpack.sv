module kampar_engine_unpack
  import kampar_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  input  logic                start,
  input  logic                pass,
  input  logic [1:0]          engine,

  input  logic                head_valid,
  input  logic [WordBits-1:0] head_data,
  output logic                head_pop,

  output logic                pixel_valid,
  output logic                pixel_edge,
  output logic                pixel_last,
  output logic [6:0]          pixel_position,
  output logic [6:0]          pixel_dy,
  output logic [5:0]          pixel_orient,
  output logic [14:0]         pixel_height,
  output logic [6:0]          next_position,
  input  logic                pixel_take
);

  // next pixel from the head word
  logic [6:0]  position;
  logic [1:0]  lane;
  logic [15:0] raw;
  logic [6:0]  dy;
  logic [14:0] height;

  // column pass takes its own lane of every word, row pass all four in turn
  assign lane = pass ? position[1:0] : engine;
  assign raw = head_data[16 * lane +: 16];
  assign dy = pass ? raw[14:8] : 7'd0;
  assign height = 15'(position * position) + 15'(dy * dy);

  // The current pixel is followed by one spare register, and loading looks only at the
  // registered count. The read FIFO then stays clear of the pop decision.
  logic [1:0]  held;
  logic        load;
  logic        spare_edge;
  logic        spare_last;
  logic [6:0]  spare_position;
  logic [6:0]  spare_dy;
  logic [5:0]  spare_orient;
  logic [14:0] spare_height;

  assign load = head_valid && held != 2'd2;
  assign head_pop = load && (!pass || position[1:0] == 2'd3);
  assign pixel_valid = held != 2'd0;
  assign next_position = held == 2'd2 ? spare_position : position;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= '0;
      held <= '0;
    end else if (start) begin
      position <= '0;
      held <= '0;
    end else begin
      if (load) begin
        position <= position + 7'd1;
      end
      held <= held + {1'b0, load} - {1'b0, pixel_take};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_edge <= 1'b0;
      pixel_last <= 1'b0;
      pixel_position <= '0;
      pixel_dy <= '0;
      pixel_orient <= '0;
      pixel_height <= '0;
      spare_edge <= 1'b0;
      spare_last <= 1'b0;
      spare_position <= '0;
      spare_dy <= '0;
      spare_orient <= '0;
      spare_height <= '0;
    end else begin
      if (held == 2'd2 && pixel_take) begin
        pixel_edge <= spare_edge;
        pixel_last <= spare_last;
        pixel_position <= spare_position;
        pixel_dy <= spare_dy;
        pixel_orient <= spare_orient;
        pixel_height <= spare_height;
      end else if (load && (held == 2'd0 || pixel_take)) begin
        pixel_edge <= raw[15];
        pixel_last <= position == 7'd127;
        pixel_position <= position;
        pixel_dy <= dy;
        pixel_orient <= raw[5:0];
        pixel_height <= height;
      end
      if (load && held == 2'd1 && !pixel_take) begin
        spare_edge <= raw[15];
        spare_last <= position == 7'd127;
        spare_position <= position;
        spare_dy <= dy;
        spare_orient <= raw[5:0];
        spare_height <= height;
      end
    end
  end

endmodule
