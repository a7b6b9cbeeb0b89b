# Random vectors for the hash, window check and cookie verifier
import random
import sys
from reference import *
out=sys.argv[1] if len(sys.argv)>1 else '.'
N=int(sys.argv[2]) if len(sys.argv)>2 else 1000
random.seed(7)
hv=open(out+'/hash.hex','w'); wv=open(out+'/win.hex','w'); cv=open(out+'/cookie.hex','w')
seed=random.getrandbits(256)
for i in range(N):
    key=random.getrandbits(96); b0,b1,tag=fhash(key,seed)
    hv.write('%024x %064x %05x %05x %06x\n'%(key,seed,b0,b1,tag))
npass=0
for i in range(N):
    base=random.getrandbits(32); dr=random.getrandbits(1)
    def near(): return (base+random.randint(-(1<<23),(1<<23)))&M32
    cws=random.choice([0,1,7,14,15,random.getrandbits(4)])
    e=(random.getrandbits(21)<<51)|(random.getrandbits(2)<<49)|(random.getrandbits(1)<<48)|(cws<<44)
    for lo in (33,22,11,0): e|=up(near())<<lo
    seq=near(); ack=near(); ln=random.choice([0,1,100,1460,random.getrandbits(16)]); win=random.getrandbits(16)
    flags=random.getrandbits(8); sws=random.choice([0,7,14,15,random.getrandbits(4)]); ep=random.getrandbits(2)
    tag=random.getrandbits(21); cc=random.getrandbits(4)
    p,u,fr=wcheck(e,dr,seq,ack,ln,win,flags,sws,ep,tag,cc); npass+=p
    wv.write('%018x %x %08x %08x %04x %04x %02x %x %x %06x %x %x %018x %018x\n'%(e,dr,seq,ack,ln,win,flags,sws,ep,tag,cc,p,u,fr))
print('window pass fraction', npass/N)
sc=random.getrandbits(256); spv=random.getrandbits(256); scur=random.getrandbits(16); sprev=random.getrandbits(16)
nok=0
for i in range(N):
    sip,dip=random.getrandbits(32),random.getrandbits(32); sp,dp=random.getrandbits(16),random.getrandbits(16)
    pv=random.getrandbits(1)
    if random.random()<0.5:
        # real cookie under the current or previous secret
        usecur=random.random()<0.6
        sec,slot=(sc,scur) if usecur else (spv,sprev)
        mss=random.getrandbits(2); cw=random.getrandbits(4)
        c0=((slot&3)<<30)|(mss<<28)|(cw<<24)
        ack=(c0|cookie_mac(sip,dip,sp,dp,sec,slot,(c0>>24)&0x3F))+1 & M32
        if random.random()<0.1: ack^=1<<random.randrange(32)
    else:
        ack=random.getrandbits(32)
    ok,cw=cookie(sip,dip,sp,dp,ack,sc,spv,scur,sprev,pv); nok+=ok
    cv.write('%08x %08x %04x %04x %08x %x %x %x\n'%(sip,dip,sp,dp,ack,pv,ok,cw))
print('cookie ok fraction', nok/N)
open(out+'/cfg.hex','w').write('%064x\n%064x\n%04x\n%04x\n'%(sc,spv,scur,sprev))
