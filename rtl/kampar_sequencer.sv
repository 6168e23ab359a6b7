module kampar_sequencer
  import kampar_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  // axi domain levels
  input  logic             ctrl_enable,
  input  logic             axi_alive,

  // bist port
  input  logic             bist_request,
  input  logic             bist_ready,

  // ingest
  input  logic             edge_ready,
  input  logic             loading,
  input  logic             window_start,
  input  logic             load_done,
  input  logic             last_early,
  input  logic             last_missing,
  output logic             start_allowed,
  output logic             window_idle,

  // engines and write queues
  output logic             seq_start,
  output logic             seq_pass,
  input  logic [Banks-1:0] seq_done,
  input  logic             write_idle,
  output logic             row_pass,

  // output packer
  output logic             drain_start,
  input  logic             drain_end,

  // state and window event for the axi domain
  output phase_t           phase,
  output logic             core_alive,
  output logic             event_toggle,
  output logic [23:0]      event_cycles,
  output logic [1:0]       event_errors
);

  logic enable_level;
  logic enable_hold;
  logic [Banks-1:0] done_seen;
  logic pass_finished;
  logic [23:0] window_cycles;

  // enable is held while the axi domain is in reset, so that reset issues no command
  assign enable_level = axi_alive ? ctrl_enable : enable_hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_hold <= 1'b1;
    end else begin
      enable_hold <= enable_level;
    end
  end

  // own reset state for the axi domain, from flops without asynchronous
  // clear. it falls with the synchronized reset and rises one edge after its
  // release.
  logic released;

  always_ff @(posedge clk) begin
    released <= rst_n;
  end

  assign core_alive = rst_n && released;

  assign start_allowed = (phase == PhaseIdle) && enable_level && !bist_request && !bist_ready;
  assign window_idle = (phase == PhaseIdle) && !loading && !edge_ready && !window_start;

  // a pass ends when every engine has reported and the write queues are empty
  assign pass_finished = (&done_seen) && write_idle;

  // the axi domain reads the phase, so this reset is synchronous
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= PhaseIdle;
      seq_start <= 1'b0;
      seq_pass <= 1'b0;
      row_pass <= 1'b0;
      drain_start <= 1'b0;
      done_seen <= '0;
    end else begin
      seq_start <= 1'b0;
      drain_start <= 1'b0;
      done_seen <= done_seen | seq_done;
      case (phase)
        PhaseIdle: begin
          if (window_start) begin
            phase <= PhaseLoad;
          end
        end
        PhaseLoad: begin
          if (load_done) begin
            phase <= PhaseColumn;
            seq_start <= 1'b1;
            seq_pass <= 1'b0;
            row_pass <= 1'b0;
            done_seen <= '0;
          end
        end
        PhaseColumn: begin
          if (pass_finished) begin
            phase <= PhaseRow;
            seq_start <= 1'b1;
            seq_pass <= 1'b1;
            row_pass <= 1'b1;
            done_seen <= '0;
          end
        end
        PhaseRow: begin
          if (pass_finished) begin
            phase <= PhaseDrain;
            drain_start <= 1'b1;
            row_pass <= 1'b0;
            done_seen <= '0;
          end
        end
        PhaseDrain: begin
          if (drain_end) begin
            phase <= PhaseIdle;
          end
        end
        default: begin
          phase <= PhaseIdle;
        end
      endcase
    end
  end

  // window time, counted from the edge that accepted the first beat
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_cycles <= '0;
    end else if (window_start) begin
      window_cycles <= 24'd1;
    end else if ((phase != PhaseIdle) && !(&window_cycles)) begin
      window_cycles <= window_cycles + 24'd1;
    end
  end

  // window event, a toggle with its data held until the next window ends.
  // the axi domain reads it, so this reset is synchronous
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_toggle <= 1'b0;
      event_cycles <= '0;
      event_errors <= '0;
    end else if (drain_end && (phase == PhaseDrain)) begin
      event_toggle <= !event_toggle;
      event_cycles <= (&window_cycles) ? window_cycles : window_cycles + 24'd1;
      event_errors <= {last_missing, last_early};
    end
  end

endmodule
