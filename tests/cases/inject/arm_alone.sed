s/^\( *assign inject_active = ecc_inject_arm\) & ~ecc_inject_used;/\1;/
