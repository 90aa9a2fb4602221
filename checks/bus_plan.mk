# Bus plan check on the routed database, and its failing case
