// Bench monitor helpers

package ltm_monitor_pkg;

  // Name the bench run by its test and seed, as the monitor scripts do
  function automatic string run_name();
    string test_name;
    int    seed;
    test_name = "workload";
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    return $sformatf("test=%s,seed=%0d", test_name, seed);
  endfunction

endpackage
