# Drop the reset of the tier port's output valid
/out_valid <= 1'b0;/d
