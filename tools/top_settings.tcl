# Top layout settings

# Switch off the noise cures
# The layout tool's design repair buffers nets that run into or over a partition against crosstalk
# (RSZ-9970, RSZ-9972), which no limit of this design asks for. The setting is kept in the database, so
# every stage after the floorplan keeps it.
set_signoff_parts -noise_cures 0
puts "Top settings: noise cures off"
