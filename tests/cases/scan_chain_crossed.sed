# Feeds scan_in[3] to the head of chain 2 as well, a wiring fault on the top's
# scan inputs. Chain 2 then shifts chain 3's stream, and the scan shift
# simulation must fail on it.
s/(scan_in\[2\])/(scan_in[3])/g
