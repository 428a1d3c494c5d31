# Router settings of the top's layout stages

# Leave out the router's own cures of nets that neighbours throw. No sign-off limit
# asks for them, and among the hardened partitions they buffered 21,000 of the top's
# nets after global routing.
set_signoff_parts -noise_cures 0
puts "router: crosstalk cures off"
