`timescale 1ns/1ps

module tcf_activity_dump;

  string file;

  initial begin
    if ($value$plusargs("saif=%s", file)) begin
      $dumpfile(file);
      $dumpvars;
    end
  end

endmodule
