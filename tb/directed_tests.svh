  // Directed tests of the bench, included into cyllene_pcon_tb with the define DIRECTED_TESTS.
  // Each drives the ports only and judges through the bench's checks; tb/directed_runs.txt lists the runs.

  // ---- a lane that loses lock inside a block ----

  // ---- counter copies and lane status before the FRL side has been reset ----

  // ---- hreadyout and hresp in the cycle in which hresetn falls ----

  // ---- an APPLY near an MTP start ----

  task automatic directed_test(input string name);
    case (name)
      // ---- lock loss ----
      // ---- counter copies ----
      // ---- hresetn ----
      // ---- APPLY ----
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask
