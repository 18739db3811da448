# ============================================================================
# blank_mutants.txt : mutants of the blanking logic in rxfe_sync_ctrl.sv
# ============================================================================
# name, the text of the patched RTL and its replacement, separated by tabs
hit_not_blanked	corr_hit & band_mask[band] & blank_done;	corr_hit & band_mask[band];
timeout_not_blanked	assign compare_open = blank_done && (waited	assign compare_open = (waited
change_on_kept_band	 && (chosen != band);	;
change_to_disabled_band	decided && band_mask[chosen] && (chosen	decided && (chosen
# band_change without its decided term is left out: decided is low only from a core
# reset to the first accepted decision, while band and chosen both hold 0, so the
# compare of chosen and band is already false and the mutant changes no output
end_at_64	end else if (waited[6] && waited[4]) begin	end else if (waited[6]) begin
end_at_16	end else if (waited[6] && waited[4]) begin	end else if (waited[4]) begin
done_at_reset	      blank_done <= 1'b0;\n    end else if (band_change) begin	      blank_done <= 1'b1;\n    end else if (band_change) begin
change_not_cleared	end else if (band_change) begin	end else if (1'b0) begin
never_done	      blank_done <= 1'b1;\n    end\n  end	      blank_done <= 1'b0;\n    end\n  end
