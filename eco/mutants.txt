# ============================================================================
# mutants.txt : mutants of the blanking and FFT restart logic
# ============================================================================
# name, file of the patched copy, the text and its replacement, separated by tabs
hit_not_blanked	rtl/rxfe_sync_ctrl.sv	corr_hit & band_mask[band] & blank_done;	corr_hit & band_mask[band];
timeout_not_blanked	rtl/rxfe_sync_ctrl.sv	assign compare_open = blank_done && (waited	assign compare_open = (waited
change_on_kept_band	rtl/rxfe_sync_ctrl.sv	 && (chosen != band);	;
change_to_disabled_band	rtl/rxfe_sync_ctrl.sv	decided && band_mask[chosen] && (chosen	decided && (chosen
# band_change without its decided term is left out: decided is low only from a core
# reset to the first accepted decision, while band and chosen both hold 0, so the
# compare of chosen and band is already false and the mutant changes no output
end_at_64	rtl/rxfe_sync_ctrl.sv	end else if (waited[6] && waited[4]) begin	end else if (waited[6]) begin
end_at_16	rtl/rxfe_sync_ctrl.sv	end else if (waited[6] && waited[4]) begin	end else if (waited[4]) begin
done_at_reset	rtl/rxfe_sync_ctrl.sv	      blank_done <= 1'b0;\n    end else if (band_change) begin	      blank_done <= 1'b1;\n    end else if (band_change) begin
change_not_cleared	rtl/rxfe_sync_ctrl.sv	end else if (band_change) begin	end else if (1'b0) begin
never_done	rtl/rxfe_sync_ctrl.sv	      blank_done <= 1'b1;\n    end\n  end	      blank_done <= 1'b0;\n    end\n  end
restart_without_link	rtl/rxfe.sv	assign fft_hold = fft_restart | ~core_link_rst_n;	assign fft_hold = fft_restart;
