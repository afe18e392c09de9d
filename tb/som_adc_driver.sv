`timescale 1ns/1ps

module som_adc_driver (
  input  logic        rst_n,
  output logic        adc_clk,
  output logic [11:0] adc_data
);

  import som_model_pkg::*;
  import som_stim_pkg::*;

  real         period_ns = 20.0;
  real         core_period_ns = 8.695;
  bit          running = 1'b0;
  int          stop_at = 0;
  int          count = 0;
  int          taken = 0;
  longint      total = 0;
  bit          attached = 1'b0;
  som_stimulus stimulus = null;
  som_model    model = null;
  int          released_edges = 0;
  bit          primed = 1'b0;
  int          held_i = 0;
  int          held_q = 0;
  realtime     last_rise = 0.0;
  int          idle_resets = 0;
  int          short_stops = 0;
  int          errors = 0;

  // a test that judges stops near the idle threshold at the port clears this
  bit          predict_stops = 1'b1;

  function void fault(string text);
    errors++;
    if (errors <= 10)
      $display("ADC ERROR %s", text);
  endfunction

  // The chip pulses the ADC reset once the FIFO has been empty for 512 slots, which clears the held pair and
  // spends the next two edges in the reset synchronizer. A shorter stop writes the held pair at the next edge.
  // The FIFO drain moves the pulse by a few slots, so stops between half and 1.25 times the threshold are
  // not predicted, and the bench keeps every stop out of that range.
  function void clock_stop(realtime next_rise);
    realtime stop_ns;
    realtime threshold_ns;
    stop_ns = next_rise - last_rise;
    threshold_ns = 2 * 512 * core_period_ns;
    if (stop_ns > 1.25 * threshold_ns) begin
      released_edges = 0;
      primed = 1'b0;
      idle_resets++;
    end else if (stop_ns > 0.5 * threshold_ns) begin
      fault($sformatf("adc_clk stopped for %0.1f ns, too near the idle threshold of %0.1f ns", stop_ns,
                      threshold_ns));
    end else if (stop_ns > 2.0 * period_ns) begin
      short_stops++;
    end
  endfunction

  always @(negedge rst_n) begin
    released_edges = 0;
    primed = 1'b0;
  end

  // I is taken on the rising edge and Q on the falling edge, each set up a
  // quarter period ahead
  initial begin
    int sample_i;
    int sample_q;
    bit capture;
    adc_clk = 1'b0;
    adc_data = 12'h000;
    forever begin
      wait (running);
      while (running && count != stop_at) begin
        if (predict_stops)
          clock_stop($realtime + period_ns / 4.0);

        // the stimulus is indexed by the sample number that the chip gives the pair
        capture = rst_n && released_edges == 2;
        sample_i = 0;
        sample_q = 0;
        if (stimulus != null)
          stimulus.sample(taken, sample_i, sample_q);
        adc_data = 12'(sample_i);
        #(period_ns / 4.0);

        // each rising edge writes the pair taken before it, once the reset synchronizers of the adc
        // clock have seen two edges after their reset
        if (!rst_n) begin
          released_edges = 0;
          primed = 1'b0;
          capture = 1'b0;
        end
        if (primed && attached)
          model.push_sample(held_i, held_q);
        if (released_edges == 2)
          primed = 1'b1;
        else if (rst_n)
          released_edges++;
        if (capture)
          taken++;
        adc_clk = 1'b1;
        last_rise = $realtime;
        #(period_ns / 4.0);
        adc_data = 12'(sample_q);
        held_i = sample_i;
        held_q = sample_q;
        #(period_ns / 4.0);
        adc_clk = 1'b0;
        #(period_ns / 4.0);
        count++;
        total++;
      end
      running = 1'b0;
    end
  end

  // clock edges without samples, for the power-up sequence
  task automatic pulses(int count);
    adc_data = 12'h000;
    repeat (count) begin
      #(period_ns / 2.0);
      adc_clk = 1'b1;
      last_rise = $realtime;
      #(period_ns / 2.0);
      adc_clk = 1'b0;
    end
  endtask

  function void segment(som_stimulus source, som_model reference, bit attach);
    stimulus = source;
    model = reference;
    attached = attach;
    count = 0;
    taken = 0;
  endfunction

  // the edges after which the chip has written the given number of samples of this segment, while the
  // last sample taken stays in the capture registers
  function int edges_for(int samples);
    return count + samples + 1 - taken;
  endfunction

  task automatic start(int samples);
    stop_at = samples;
    running = 1'b1;
  endtask

  task automatic run(int samples);
    start(samples);
    wait (!running);
  endtask

  task automatic halt();
    stop_at = count + 1;
    wait (!running);
  endtask

endmodule
