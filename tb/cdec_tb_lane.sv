`timescale 1ns/1ps

module cdec_tb_lane #(
  parameter real PHASE_NS = 3.0,  // first rising edge
  parameter real DUTY = 0.5,      // high time over period, 0.45 to 0.55
  parameter real PPM = 0.0        // offset from the nominal period
) (
  output logic        clk,
  output logic [11:0] d,
  output logic        sym,
  output int unsigned index,      // carrier word that the bench memory returns on word
  input  logic [23:0] word
);

  localparam int CARRIERS = 1536;

  real         period_ns;
  bit          core_rate;
  bit          pending;           // a burst starts at the next falling edge
  bit          sending;           // the pins follow the burst
  bit          reference;
  bit          hold_after;        // stop the clock once the burst is written
  bit          holding;
  bit          whole;             // the last burst had all its carriers
  bit          resting;           // clock paused between bursts
  int unsigned count;             // carriers of the burst
  int unsigned pause_after;       // carriers written before a pause in mid-burst
  int unsigned pause_periods;     // clock periods of that pause, 0 for none
  int unsigned carrier;           // carrier whose I is on the pins
  int unsigned bursts_finished;
  event burst_finished;
  event woken;

  initial begin
    clk = 1'b0;
    d = '0;
    sym = 1'b0;
    index = 0;
    pending = 0;
    sending = 0;
    reference = 0;
    hold_after = 0;
    holding = 0;
    whole = 0;
    resting = 0;
    count = 0;
    pause_after = 0;
    pause_periods = 0;
    carrier = 0;
    bursts_finished = 0;
    core_rate = 0;
    period_ns = 24.414 * (1.0 + PPM * 1.0e-6);
  end

  task automatic set_rate(input bit fast);
    core_rate = fast;
    period_ns = (fast ? 12.207 : 24.414) * (1.0 + PPM * 1.0e-6);
  endtask

  // PAUSE BETWEEN BURSTS
  // Idle lane edges at the core rate cost more simulation time than the core itself, so at
  // that rate a lane whose last burst was whole holds its clock low until its next burst or
  // a reset. It writes nothing meanwhile, and the restart handshake of a reset needs no
  // edges until the reset. A broken or short burst keeps the clock running, because its
  // junk entries go on until the next marker and are counted. At the real rate the clock
  // never pauses, as the front end's does not.
  task automatic rest();
    if (whole && core_rate) begin
      resting = 1;
    end
  endtask

  function automatic void wake();
    if (resting) begin
      resting = 0;
      -> woken;
    end
  endfunction

  // CLOCK AND DATA
  // One process makes the clock and drives the pins, which keeps the simulation cheap.
  // Data changes a quarter period after each edge, well away from the capture window. I
  // and the marker are held across the rising edge, Q and the reference flag across the
  // falling edge. After the last carrier the pins carry junk with the marker low, so that
  // only a marker can start a symbol.
  initial begin
    #(PHASE_NS);
    forever begin
      clk = 1'b1;
      if (sending) begin
        #(period_ns / 4.0);
        d = word[11:0];
        sym = (carrier == 0) && reference;
        carrier++;
        index++;
        #(period_ns * (DUTY - 0.25));
      end
      else begin
        #(period_ns * DUTY);
      end

      clk = 1'b0;
      if (pending) begin
        pending = 0;
        sending = 1;
        carrier = 0;
      end
      if (sending) begin
        #(period_ns / 4.0);
        if (carrier < count) begin
          d = word[23:12];
          sym = (carrier == 0);
        end
        else begin
          d = 12'($urandom);
          sym = 1'b0;
          sending = 0;
          if (hold_after) begin
            holding = 1;
          end
          else begin
            bursts_finished++;
            -> burst_finished;
          end
        end
        #(period_ns * (0.75 - DUTY));
        // A pause holds the clock low after the rising edge that writes the last carrier before
        // it, as a stop does. The burst then goes on with the next carrier.
        if (sending && pause_periods != 0 && carrier == pause_after + 1) begin
          #(period_ns * pause_periods);
        end
      end
      else if (holding) begin
        // A lane that stops early still gives the rising edge that writes its last carrier,
        // then holds its clock low until the rest of the burst has passed.
        #(period_ns * (1.0 - DUTY));
        #(period_ns * (CARRIERS - count - 1));
        holding = 0;
        bursts_finished++;
        -> burst_finished;
      end
      else begin
        #(period_ns * (1.0 - DUTY));
        // The first edge after a pause comes a random part of a period later, so that the
        // lanes keep their phase walk against clk_core and against each other.
        if (resting) begin
          while (resting) begin
            @(woken);
          end
          #(period_ns * real'($urandom_range(1, 1000)) / 1000.0);
        end
      end
    end
  end

  // BURST
  // A short burst ends with its carriers and the clock running, and the next marker ends
  // it in the lane.
  task automatic burst(input int unsigned block, input bit present, input bit pref,
                       input int unsigned stop_after, input bit short,
                       input int unsigned pause_carriers, input int unsigned pause_length);
    int unsigned target;
    int unsigned length;

    length = (stop_after < CARRIERS) ? stop_after : CARRIERS;
    if (!present) begin
      repeat (short ? length : CARRIERS) @(posedge clk);
      return;
    end
    count = length;
    whole = (count == CARRIERS) && !short;
    reference = pref;
    hold_after = (count < CARRIERS) && !short;
    pause_after = pause_carriers;
    pause_periods = pause_length;
    index = block * CARRIERS;
    target = bursts_finished + 1;
    pending = 1;
    while (bursts_finished != target) begin
      @(burst_finished);
    end
  endtask

endmodule
