# SPEF without every hundredth net, or with -v net=NAME without that net alone,
# each left out from *D_NET to its *END
/^\*NAME_MAP/ { mapping = 1 }
mapping && net != "" && $2 == net { id = $1 }
/^\*D_NET/ { mapping = 0; nets++; dropping = net == "" ? nets % 100 == 0 : $2 == id || $2 == net }
dropping { if ($0 ~ /^\*END/) dropping = 0; next }
{ print }
