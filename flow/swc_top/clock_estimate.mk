# ============================================================================
# clock_estimate.mk
# Layer values for the global-route estimate of the clock trees
# ============================================================================

# Layer, kohm/um and fF/um: the resistance of the metal that the router ends
# the clock wires on, and 0.85 of the platform's capacitance, since the
# clock wires run far apart. Fitted on top_route_08 and checked on the
# global routes of top_route_11 (runs timer_corr_01 and timer_corr_02). The
# top's global-route hook times the replica fit on them; the other steps
# keep the platform's values.
CLOCK_ESTIMATE_RC = M2 3.262E-02 0.1569  M3 2.103E-02 0.1309  M4 1.222E-02 0.1610 \
                    M5 1.158E-02 0.1459  M6 1.158E-02 0.1497  M7 1.214E-02 0.1250
