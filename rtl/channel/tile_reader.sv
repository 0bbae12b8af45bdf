// Tile readout and bank clear

module tile_reader
  import acq_pkg::*;
#(
  localparam int FILL_BITS = $clog2(STAGE_DEPTH + 1)
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   flush,
  input  logic                   stop,
  input  logic                   readout_start,
  input  logic                   rd_abandon,
  input  logic [31:0]            tile_drops,
  input  logic [15:0]            sweeps,
  input  logic [FILL_BITS-1:0]   stage_fill,
  input  logic [BANKS-1:0][31:0] bank_data,
  output logic [BANKS-1:0]       tile_read,
  output logic [8:0]             tile_read_address,
  output logic [BANKS-1:0]       tile_clear,
  output logic [8:0]             tile_clear_address,
  output logic                   push_valid,
  output logic [63:0]            push_data,
  output logic                   push_first,
  output logic                   push_last,
  output logic                   active,
  output logic                   done,
  output logic                   busy
);

  typedef enum logic [2:0] {
    IDLE     = 3'd0,
    CLEARING = 3'd1,
    HEADER   = 3'd2,
    BEATS    = 3'd3,
    FINISH   = 3'd4
  } mode_t;

  localparam int LAST_BEAT = COLUMNS * ROWS / 8 - 1;

  mode_t       mode;
  logic [9:0]  position;
  logic [15:0] tile_number;
  logic [63:0] header;
  logic        discard;

  logic        command_valid;
  logic        command_pair;
  logic [8:0]  command_address;
  logic        command_last;
  logic        read_valid;
  logic        read_pair;
  logic        read_last;
  logic        capture_valid;
  logic        capture_pair;
  logic        capture_last;

  logic        last_beat;
  logic [1:0]  in_flight;
  logic [3:0]  committed;
  logic        room;
  logic        header_push;
  logic        issue;

  // Beat 8c+k reads bank pair k[0] at word 4c + k[2:1]
  assign last_beat = position == 10'(LAST_BEAT);
  assign in_flight = 2'(command_valid) + 2'(read_valid) + 2'(capture_valid);
  assign committed = 4'(stage_fill) + 4'(in_flight);

  // Keep one staging entry free for the last beat of a packet
  assign room = committed <= (last_beat ? 4'(STAGE_DEPTH - 1) : 4'(STAGE_DEPTH - 2));

  assign header_push = (mode == HEADER) & room & ~rd_abandon;
  assign issue       = (mode == BEATS) & (room | discard);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode          <= CLEARING;
      position      <= '0;
      tile_number   <= '0;
      discard       <= 1'b0;
      done          <= 1'b0;
      command_valid <= 1'b0;
      read_valid    <= 1'b0;
      capture_valid <= 1'b0;
      tile_clear    <= '0;
    end else begin
      done <= 1'b0;

      // Move beats towards the staging queue
      command_valid <= ~flush & ~stop & issue;
      read_valid    <= ~flush & ~stop & command_valid;
      capture_valid <= ~flush & ~stop & read_valid;

      // Clear the read words one cycle behind, or every word when clearing
      if (mode == CLEARING) begin
        tile_clear <= '1;
      end else if (command_valid) begin
        tile_clear <= command_pair ? 4'b1100 : 4'b0011;
      end else begin
        tile_clear <= '0;
      end

      if (stop) begin
        mode     <= IDLE;
        position <= '0;
      end else if (flush) begin
        mode     <= CLEARING;
        position <= '0;
        discard  <= 1'b0;
      end else begin
        case (mode)
          CLEARING: begin
            position <= position + 10'd1;
            if (position == 10'(BANK_WORDS - 1)) begin
              mode     <= IDLE;
              position <= '0;
              done     <= 1'b1;
            end
          end
          HEADER: begin
            if (header_push) begin
              mode <= BEATS;
            end
          end
          BEATS: begin
            if (issue) begin
              position <= position + 10'd1;
              if (last_beat) begin
                mode <= FINISH;
              end
            end
          end
          FINISH: begin
            if (capture_valid & capture_last) begin
              mode     <= IDLE;
              position <= '0;
              done     <= 1'b1;
            end
          end
          default: begin
            if (readout_start) begin
              mode        <= HEADER;
              tile_number <= tile_number + 16'd1;
              discard     <= 1'b0;
            end
          end
        endcase

        // Discard the rest of a tile that meets an abandon
        if (rd_abandon & ((mode == BEATS) | (mode == FINISH))) begin
          discard <= 1'b1;
        end
      end
    end
  end

  // Take the header figures when the readout starts
  always_ff @(posedge clk) begin
    if (readout_start) begin
      header <= {tile_number, sweeps + 16'd1, tile_drops};
    end
  end

  always_ff @(posedge clk) begin
    command_pair       <= position[0];
    command_address    <= {position[9:3], position[2:1]};
    command_last       <= last_beat;
    read_pair          <= command_pair;
    read_last          <= command_last;
    capture_pair       <= read_pair;
    capture_last       <= read_last;
    tile_clear_address <= (mode == CLEARING) ? position[8:0] : command_address;
  end

  assign tile_read         = command_valid ? (command_pair ? 4'b1100 : 4'b0011) : 4'b0000;
  assign tile_read_address = command_address;

  // Push the header, then each beat as its words arrive
  assign push_valid = header_push | (capture_valid & ~discard);
  assign push_first = mode == HEADER;
  assign push_last  = (mode != HEADER) & capture_last;
  assign push_data  = (mode == HEADER) ? header
                    : capture_pair ? {bank_data[3], bank_data[2]} : {bank_data[1], bank_data[0]};
  assign active     = (mode == HEADER) | (mode == BEATS) | (mode == FINISH);

  assign busy = command_valid | read_valid | capture_valid | (|tile_clear);

endmodule
