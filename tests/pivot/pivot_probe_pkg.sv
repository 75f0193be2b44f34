// Shared state of the pivot latency probes
package pivot_probe_pkg;

  longint launch_cycle = -1;

endpackage
