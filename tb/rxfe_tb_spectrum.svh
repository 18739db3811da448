// ============================================================================
// rxfe_tb_spectrum.svh : window-exact decisions of the spectrum path
// ============================================================================

  // --------------------------------------------------------------------------
  // Expected windows
  // --------------------------------------------------------------------------

  // The case's windows lie on the grid that this run's reset and RUN write
  // give. The model lists every window on that grid with its decision, and
  // -1 where the window reports none.
  int grid_first    [$];
  int grid_decision [$];

  task automatic read_windows(input string name);
    int    file;
    string line;
    int    first;
    int    decision;
    file = $fopen({"tests/cases/", name, "_windows.txt"}, "r");
    if (file == 0) abort_run($sformatf("window list of case %s missing", name));
    while ($fgets(line, file) > 0) begin
      if (line.substr(0, 1) == "//") continue;
      if ($sscanf(line, "%d %d", first, decision) == 2) begin
        grid_first.push_back(first);
        grid_decision.push_back(decision);
      end
    end
    $fclose(file);
    if (grid_first.size() == 0) abort_run($sformatf("window list of case %s is empty", name));
  endtask

  // --------------------------------------------------------------------------
  // Comparison
  // --------------------------------------------------------------------------

  // Every decision is placed on the nearest window of the grid, and those of
  // windows after the case's end are left out. Each window must report
  // exactly what the model gives, none included, up to the last window whose
  // report is due before the FFT stops at stop_time.
  task automatic check_windows(input string what, input real stop_time);
    int  reported [$];
    int  count    [$];
    int  first;
    int  nearest;
    int  compared;
    real due_end;

    foreach (grid_first[w]) begin
      reported.push_back(-1);
      count.push_back(0);
    end

    foreach (decision_time[d]) begin
      first = window_first_sample(decision_time[d]);
      nearest = (first - grid_first[0] + 1024) / 2048;
      if (first < grid_first[0] - 1024) nearest = -1;
      if (nearest >= grid_first.size()) continue;
      if (nearest < 0 || first - grid_first[nearest] > 256 || grid_first[nearest] - first > 256) begin
        miss($sformatf("%s: decision %0d at %0.0f ns lies on no window of the grid (first sample %0d)",
                       what, decision_band[d], decision_time[d], first));
        continue;
      end
      reported[nearest] = decision_band[d];
      count[nearest]++;
    end

    // A window reports 8,229 core cycles after its first sample, so the
    // last few windows of the case may still be in flight
    due_end = stop_time - 2.1 * WINDOW_US * 1000.0;
    compared = 0;
    foreach (grid_first[w]) begin
      if (play_start_edge + grid_first[w] + 2048 >= adc_edges) break;
      if (adc_time[play_start_edge + grid_first[w]] > due_end) break;
      compared++;
      if (count[w] > 1) begin
        miss($sformatf("%s: window %0d (first sample %0d) reported %0d decisions", what, w, grid_first[w], count[w]));
      end else if (reported[w] != grid_decision[w]) begin
        if (grid_decision[w] < 0) begin
          miss($sformatf("%s: window %0d (first sample %0d) reported band %0d, model none", what, w,
                         grid_first[w], reported[w]));
        end else if (reported[w] < 0) begin
          miss($sformatf("%s: window %0d (first sample %0d) reported none, model band %0d", what, w,
                         grid_first[w], grid_decision[w]));
        end else begin
          miss($sformatf("%s: window %0d (first sample %0d) reported band %0d, model band %0d", what, w,
                         grid_first[w], reported[w], grid_decision[w]));
        end
      end
    end
    note($sformatf("%s: %0d windows compared with the model", what, compared));
    if (compared < grid_first.size() - 3) miss($sformatf("%s: only %0d of %0d windows were due", what, compared, grid_first.size()));
  endtask

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------

  // A quiet slot of more than 2^6 windows, then search windows whose band
  // sums the case's ranges bring within a few LSBs of each other, so that a
  // one-LSB error in a bin, a twiddle or a reciprocal changes a decision.
  // THRESHOLD at its maximum keeps the sync control in search throughout.
  localparam int SPECTRUM_RUN_EDGE = 400;

  task automatic run_spectrum();
    real stop_time;
    detection_setup("spectrum", 5000.0, 40);
    read_windows("spectrum");
    set_threshold(16'hFFFF);

    // RUN and the case start at a fixed adc edge after reset, which fixes
    // the window grid whatever the set-up writes before them take
    if (adc_edges >= SPECTRUM_RUN_EDGE) abort_run("set-up of the spectrum run ends too late");
    while (adc_edges < SPECTRUM_RUN_EDGE) @(posedge adc_clk);
    set_run(1'b1);
    play_all();
    wait_us(2.2 * WINDOW_US);

    // RUN low stops retunes, so that no band change falls in the last
    // decimated samples, where the sync model has no ticks
    stop_time = $realtime;
    set_run(1'b0);
    wait_us(20.0);
    detection_finish("spectrum", 0);
    check_windows("spectrum", stop_time);
    if (!last_status[8]) miss("NOISE_VALID low at the end");
  endtask
