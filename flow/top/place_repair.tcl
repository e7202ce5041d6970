# Setup repair after placement

# Repair setup before detailed placement legalizes the result
repair_timing_helper -setup
